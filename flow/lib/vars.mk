# ----------------------------------------------------------------------------
# vars.mk  Prints the variables that a level's configuration sets
# ----------------------------------------------------------------------------

include $(LEVEL_CONFIG)

NOT_CONFIG := .% CURDIR SHELL MAKE% LEVEL_CONFIG NOT_CONFIG

$(foreach name,$(sort $(filter-out $(NOT_CONFIG),$(.VARIABLES))),$(if $(filter file override,$(origin $(name))),$(info $(name)=$($(name)))))

.PHONY: print
print:
	@:
