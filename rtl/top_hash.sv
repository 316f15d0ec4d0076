// ----------------------------------------------------------------------------
// top_hash.sv  Hash stage and MAC install slot
// ----------------------------------------------------------------------------

module top_hash
  import evpn_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,

  input  logic                 item_lookup,
  input  logic                 item_install,
  input  logic                 item_delete,
  input  logic [TAG_W-1:0]     item_tag,
  input  logic [47:0]          item_da,
  input  logic [47:0]          item_sa,
  input  logic [11:0]          item_bd,
  input  logic [10:0]          item_port,
  input  logic [7:0]           item_es,
  input  logic                 item_remote,
  input  logic [31:0]          item_seq,
  input  logic [DEST_W-1:0]    item_dest,
  input  logic                 item_static,
  input  logic                 item_sticky,
  output logic                 stage_free,

  input  logic                 next_free,
  output logic                 hash_valid,
  output logic [TAG_W-1:0]     hash_tag,
  output logic [1:0]           hash_da_bank,
  output logic [SET_W-1:0]     hash_da_set,
  output logic [1:0]           hash_sa_bank,
  output logic [SET_W-1:0]     hash_sa_set,
  output logic [47:0]          hash_da,
  output logic [47:0]          hash_sa,
  output logic [11:0]          hash_bd,
  output logic [10:0]          hash_port,
  output logic [7:0]           hash_es,
  output logic                 hash_remote,

  input  logic                 slot_take,
  output logic                 slot_valid,
  output logic                 slot_delete,
  output logic [1:0]           slot_bank,
  output logic [SET_W-1:0]     slot_set,
  output logic [47:0]          slot_mac,
  output logic [11:0]          slot_bd,
  output logic [31:0]          slot_seq,
  output logic [7:0]           slot_es,
  output logic [DEST_W-1:0]    slot_dest,
  output logic                 slot_static,
  output logic                 slot_sticky
);

  // ==========================================================================
  // CRC of {DA, BD} and {SA, BD}
  // ==========================================================================

  logic [1:0]       da_bank;
  logic [SET_W-1:0] da_set;
  logic [1:0]       sa_bank;
  logic [SET_W-1:0] sa_set;

  top_crc u_da_crc (
    .bd   (item_bd),
    .mac  (item_da),
    .bank (da_bank),
    .set  (da_set)
  );

  top_crc u_sa_crc (
    .bd   (item_bd),
    .mac  (item_sa),
    .bank (sa_bank),
    .set  (sa_set)
  );

  // ==========================================================================
  // Descriptor hash register and skid
  // ==========================================================================

  // The stage takes an item whenever its skid is empty, so stage_free comes
  // from a register and the dispatch stage's grants stay out of the intake's
  // take logic. An item that meets a held hash register waits in the skid,
  // which refills the hash register before the next item is taken.
  localparam int HASH_W = TAG_W + 2 * (2 + SET_W) + 48 + 48 + 12 + 11 + 8 + 1;

  logic              skid_valid;
  logic              take;
  logic              load;
  logic              skid_load;
  logic [HASH_W-1:0] item_hash;
  logic [HASH_W-1:0] skid_hash;

  assign stage_free = !skid_valid;
  assign take       = item_lookup & stage_free;
  assign load       = (!hash_valid | next_free) & (skid_valid | item_lookup);
  assign skid_load  = take & hash_valid & !next_free;
  assign item_hash  = {item_tag, da_bank, da_set, sa_bank, sa_set,
                       item_da, item_sa, item_bd, item_port, item_es, item_remote};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hash_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      hash_valid <= take | skid_valid | (hash_valid & !next_free);
      skid_valid <= (take | skid_valid) & hash_valid & !next_free;
    end
  end

  top_gated_reg #(
    .WIDTH (HASH_W)
  ) u_skid (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (skid_load),
    .d         (item_hash),
    .q         (skid_hash)
  );

  top_gated_reg #(
    .WIDTH (HASH_W)
  ) u_hash (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (load),
    .d         (skid_valid ? skid_hash : item_hash),
    .q         ({hash_tag, hash_da_bank, hash_da_set, hash_sa_bank, hash_sa_set,
                 hash_da, hash_sa, hash_bd, hash_port, hash_es, hash_remote})
  );

  // ==========================================================================
  // Install slot
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= item_install | (slot_valid & !slot_take);
    end
  end

  localparam int SLOT_W = 1 + 2 + SET_W + 48 + 12 + 32 + 8 + DEST_W + 2;

  top_gated_reg #(
    .WIDTH (SLOT_W)
  ) u_slot (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (item_install),
    .d         ({item_delete, da_bank, da_set, item_da, item_bd, item_seq,
                 item_es, item_dest, item_static, item_sticky}),
    .q         ({slot_delete, slot_bank, slot_set, slot_mac, slot_bd, slot_seq,
                 slot_es, slot_dest, slot_static, slot_sticky})
  );

endmodule
