// ----------------------------------------------------------------------------
// mac_bank_walker.sv  Aging walker, one set per age tick
// ----------------------------------------------------------------------------

module mac_bank_walker
  import evpn_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             tick,
  input  logic             enable,
  input  logic             grant,
  output logic             age_req,

  output logic             op_valid,
  output logic             op_aging,
  output logic [SET_W-1:0] op_set,
  output logic [WAY_W-1:0] op_way,
  input  logic             op_take
);

  logic       busy;
  logic [2:0] owed;
  logic banked;
  logic last_op;
  logic advance;
  logic start_banked;

  // ==========================================================================
  // Visit control
  // ==========================================================================

  logic fresh_grant;
  logic prefetch;

  assign op_valid = busy;
  assign last_op  = busy && op_take && (op_way == WAY_W'(BANK_WAYS - 1));

  // Ticks that arrive during a visit are counted, so that a walker held up
  // by requests catches up with back-to-back visits. With aging enabled, a
  // walker that is behind asks for the next set's grant during its visit,
  // so that the next visit starts as this one ends, and a tick that finds
  // an idle walker waiting for its grant ends the wait with a window visit
  // of the current set and leaves the move to the next set owed. With aging
  // disabled no grant is asked for, and every move to the next set starts a
  // window visit at once.
  assign advance  = (owed != '0 || tick) && (!busy || last_op) && (!age_req || busy);
  assign prefetch = enable && busy && !age_req && !banked && owed != '0;

  // A grant that answers no waiting request, either one asked for during a
  // visit or one that crossed a tick on its way back, is kept and spent on
  // the next set, so the entries that the top reserved for it are used and
  // released like those of any other grant.
  assign fresh_grant  = grant && (busy || !age_req);
  assign start_banked = advance && (banked || fresh_grant);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_req  <= 1'b0;
      busy     <= 1'b0;
      owed     <= '0;
      banked   <= 1'b0;
      op_aging <= 1'b0;
      op_set   <= '1;
      op_way   <= '0;
    end else begin
      if (tick && !advance && owed != '1) begin
        owed <= owed + 1'b1;
      end else if (!tick && advance) begin
        owed <= owed - 1'b1;
      end

      if (start_banked) begin
        banked <= banked && fresh_grant;
      end else if (fresh_grant) begin
        banked <= 1'b1;
      end

      if (advance) begin
        op_set   <= op_set + 1'b1;
        op_way   <= '0;
        op_aging <= enable || start_banked;
        busy     <= start_banked || !enable;
        age_req  <= enable && !start_banked;
      end else if (age_req && !busy && (grant || tick)) begin
        op_way   <= '0;
        op_aging <= grant;
        busy     <= 1'b1;
        age_req  <= 1'b0;
      end else begin
        if (fresh_grant) begin
          age_req <= 1'b0;
        end else if (prefetch) begin
          age_req <= 1'b1;
        end
        if (op_take) begin
          op_way <= op_way + 1'b1;
          if (last_op) begin
            busy <= 1'b0;
          end
        end
      end
    end
  end

endmodule
