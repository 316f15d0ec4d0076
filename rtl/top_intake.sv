// ----------------------------------------------------------------------------
// top_intake.sv  Descriptor skid buffer, intake register and tag allocation
// ----------------------------------------------------------------------------

module top_intake
  import evpn_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 run,

  input  logic                 desc_valid,
  input  logic [DESC_W-1:0]    desc_data,
  output logic                 desc_ready,
  output logic                 desc_taken,

  input  logic                 command_valid,
  input  logic [2:0]           command_code,
  input  logic [137:0]         command_words,
  output logic                 command_pop,

  input  logic                 slot_busy,
  input  logic                 install_blocked,
  input  logic [BANKS-1:0]     pace_full,
  input  logic                 walker_hold,
  output logic [BANKS-1:0]     port_charge,
  input  logic                 stage_free,
  input  logic [TAG_W-1:0]     rob_head,
  input  logic                 rob_head_lap,
  input  logic                 group_busy,
  output logic                 group_start,
  output logic [TAG_W-1:0]     group_tag,

  output logic                 in_valid,
  output logic [1:0]           in_kind,
  output logic [TAG_W-1:0]     in_tag,
  output logic [RIN_W-1:0]     in_data,

  output logic                 item_lookup,
  output logic                 item_install,
  output logic                 item_delete,
  output logic [TAG_W-1:0]     item_tag,
  output logic [47:0]          item_da,
  output logic [47:0]          item_sa,
  output logic [11:0]          item_bd,
  output logic [10:0]          item_port,
  output logic [7:0]           item_es,
  output logic                 item_remote,
  output logic [31:0]          item_seq,
  output logic [DEST_W-1:0]    item_dest,
  output logic                 item_static,
  output logic                 item_sticky
);

  // ==========================================================================
  // Intake word layout
  // ==========================================================================

  // Bits 137:0 drive the resolve intake pins. A lookup keeps its resolve
  // fields in 80:0 and packs the MAC addresses around them, so DA bit 40
  // stays at the group-bit position. A MAC install or delete places its MAC
  // where a lookup keeps the DA, so both use one CRC.
  localparam int W_WIDTH     = 176;
  localparam int W_SA        = 128;   // 175:128
  localparam int W_DA_HIGH   = 121;   // 127:121, DA 47:41
  localparam int W_DA_LOW    = 81;    // 120:81, DA 39:0
  localparam int W_SEQ       = 0;     // 31:0
  localparam int W_STICKY    = 32;
  localparam int W_DEST      = 64;    // 78:64
  localparam int W_STATIC    = 79;

  localparam logic [2:0] CMD_MAC_INSTALL = 3'd1;
  localparam logic [2:0] CMD_MAC_DELETE  = 3'd2;
  localparam logic [2:0] CMD_ES_WRITE    = 3'd3;
  localparam logic [2:0] CMD_BD_WRITE    = 3'd4;
  localparam logic [2:0] CMD_GROUP_WRITE = 3'd5;

  function automatic logic [W_WIDTH-1:0] lookup_word(input logic [DESC_W-1:0] desc);
    logic [W_WIDTH-1:0] word;
    logic [47:0]        da;

    da                              = desc[D_DA +: 48];
    word                            = '0;
    word[W_SA +: 48]                = desc[D_SA +: 48];
    word[W_DA_HIGH +: 7]            = da[47:41];
    word[W_DA_LOW +: 40]            = da[39:0];
    word[RI_DA_GROUP]               = da[40];
    word[RI_XTAG +: 16]             = desc[D_TAG +: 16];
    word[RI_BD +: 12]               = desc[D_BD +: 12];
    word[RI_PORT +: 11]             = desc[D_PORT +: 11];
    word[RI_ES +: 8]                = desc[D_ES +: 8];
    word[RI_REMOTE]                 = desc[D_REMOTE];
    word[RI_ENTROPY +: 32]          = desc[D_ENTROPY +: 32];
    return word;
  endfunction

  // Staging words S0 to S3 in 127:0 and S4[9:0] in 137:128
  function automatic logic [137:0] command_word(input logic [2:0]   code,
                                                input logic [137:0] words);
    logic [137:0] word;
    logic [47:0]  mac;

    mac = {words[47:32], words[31:0]};
    if (code == CMD_MAC_INSTALL || code == CMD_MAC_DELETE) begin
      word                   = '0;
      word[W_DA_HIGH +: 7]   = mac[47:41];
      word[W_DA_LOW +: 40]   = mac[39:0];
      word[RI_DA_GROUP]      = mac[40];
      word[RI_BD +: 12]      = words[59:48];
      word[W_STATIC]         = words[60];
      word[W_STICKY]         = words[61];
      word[W_SEQ +: 32]      = words[95:64];
      word[RI_ES +: 8]       = words[103:96];
      word[W_DEST +: 15]     = words[118:104];
    end else begin
      word = words;
    end
    return word;
  endfunction

  // ==========================================================================
  // SA/DA bank clash at the port
  // ==========================================================================

  // A clash needs two dispatch cycles. The port takes no descriptor in the
  // cycle after a clashing one, so that the descriptors behind it are never
  // held in the intake or hash register. The clash is registered and masks
  // the ready register at the pin, which keeps the CRC off its input.
  logic [1:0] port_da_bank;
  logic [1:0] port_sa_bank;
  // verilator lint_off UNUSEDSIGNAL
  logic [7:0] port_da_set;
  logic [7:0] port_sa_set;
  // verilator lint_on UNUSEDSIGNAL
  logic       port_clash;

  top_crc u_port_da_crc (
    .bd   (desc_data[D_BD +: 12]),
    .mac  (desc_data[D_DA +: 48]),
    .bank (port_da_bank),
    .set  (port_da_set)
  );

  top_crc u_port_sa_crc (
    .bd   (desc_data[D_BD +: 12]),
    .mac  (desc_data[D_SA +: 48]),
    .bank (port_sa_bank),
    .set  (port_sa_set)
  );

  assign port_clash = port_da_bank == port_sa_bank;

  // ==========================================================================
  // Skid buffer
  // ==========================================================================

  // The skid and intake registers load without looking at desc_valid, so the
  // port reaches only flop data pins and a few single-gate flags. A register
  // loaded with no descriptor behind it is never marked valid.
  logic              skid_valid;
  logic              skid_next;
  logic [DESC_W-1:0] skid_data;
  logic              desc_accept;
  logic              desc_take;
  logic              command_take;
  logic              intake_free;
  logic              intake_open;
  logic              rob_room;
  logic              command_wait;
  logic              port_pause;

  assign desc_accept = desc_valid & desc_ready;
  assign intake_open = intake_free & rob_room & !command_take;
  assign desc_take   = (skid_valid | desc_accept) & intake_open;
  assign desc_taken  = desc_accept;
  assign skid_next   = (skid_valid | desc_accept) & !intake_open;

  // A local SA may learn, and a learn may write its bank, which the port
  // pacing charges to that bank in the cycle after it is taken, whatever
  // CTRL says then: the dispatch stage settles the charge of an SA that it
  // sends as a lookup
  logic port_local;
  logic pace_hold;
  logic ready_q;
  logic clash_q;

  assign port_local = !desc_data[D_REMOTE] && desc_data[D_PORT +: 11] != EGRESS_PORT;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_charge <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        port_charge[b] <= desc_accept && port_local && port_sa_bank == 2'(b);
      end
    end
  end

  assign pace_hold = walker_hold | (|pace_full);

  // A command or an install that waits for its turn gets a cycle in which
  // the port takes nothing, so that it never holds an accepted descriptor.
  assign port_pause = command_wait | install_blocked | pace_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      ready_q    <= 1'b0;
      clash_q    <= 1'b0;
    end else begin
      skid_valid <= skid_next;
      ready_q    <= run & !skid_next & !port_pause;
      clash_q    <= desc_accept & port_clash;
    end
  end

  assign desc_ready = ready_q & !clash_q;

  // desc_ready is high only with the skid empty
  always_ff @(posedge clk) begin
    if (desc_ready && !intake_open) begin
      skid_data <= desc_data;
    end
  end

  // ==========================================================================
  // Install command selection
  // ==========================================================================

  // A command is taken in a cycle in which the port takes no descriptor. A
  // MAC command waits until the install slot and the intake hold no other
  // one, so it always leaves the intake in the next cycle. A group write
  // waits for the previous one to reach the head.
  logic mac_command;
  logic group_command;
  logic table_command;
  logic command_ok;

  assign mac_command   = command_code == CMD_MAC_INSTALL || command_code == CMD_MAC_DELETE;
  assign group_command = command_code == CMD_GROUP_WRITE;
  assign table_command = command_code == CMD_ES_WRITE || command_code == CMD_BD_WRITE;

  assign command_ok    = mac_command   ? !slot_busy && !item_install
                       : group_command ? !group_busy && rob_room
                       : table_command;
  assign command_take  = command_valid & run & intake_free & command_ok & !desc_ready & !skid_valid;
  assign command_wait  = command_valid & command_ok & !command_take;
  assign command_pop   = command_take;

  // ==========================================================================
  // Intake register
  // ==========================================================================

  logic [W_WIDTH-1:0] word;
  logic [TAG_W-1:0]   tail;
  logic               tail_lap;
  logic               allocate;
  logic               word_load;

  assign intake_free = !item_lookup | stage_free;
  assign allocate    = desc_take | (command_take & group_command);
  assign rob_room    = !(tail == rob_head && tail_lap != rob_head_lap);
  assign word_load   = command_take | (intake_open & (skid_valid | desc_ready));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid     <= 1'b0;
      item_lookup  <= 1'b0;
      item_install <= 1'b0;
    end else begin
      in_valid     <= desc_take | (command_take & !mac_command);
      item_lookup  <= desc_take | (item_lookup & !stage_free);
      item_install <= command_take & mac_command;
    end
  end

  // Bits 175:138 carry nothing for a command
  logic [W_WIDTH-1:0] word_next;

  always_comb begin
    word_next = lookup_word(skid_valid ? skid_data : desc_data);
    if (command_take) begin
      word_next[137:0] = command_word(command_code, command_words);
    end
  end

  always_ff @(posedge clk) begin
    if (word_load) begin
      word    <= word_next;
      in_tag  <= tail;
      in_kind <= !command_take                ? IN_LOOKUP
               : command_code == CMD_ES_WRITE ? IN_ES_WRITE
               : command_code == CMD_BD_WRITE ? IN_BD_WRITE
               : IN_AG_STAGE;
    end
    if (command_take) begin
      item_delete <= command_code == CMD_MAC_DELETE;
    end
  end

  assign in_data = word[RIN_W-1:0];

  // ==========================================================================
  // Reorder-buffer tags
  // ==========================================================================

  // All 32 tags are in flight when the tail has lapped the head once more.
  // Both pointers are registers, so a retiring head reaches the intake only
  // through them and not within the cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail     <= '0;
      tail_lap <= 1'b0;
    end else if (allocate) begin
      tail     <= tail + TAG_W'(1);
      tail_lap <= tail_lap ^ (&tail);
    end
  end

  assign group_start = command_take & group_command;
  assign group_tag   = tail;

  // ==========================================================================
  // Field views
  // ==========================================================================

  assign item_tag    = in_tag;
  assign item_da     = {word[W_DA_HIGH +: 7], word[RI_DA_GROUP], word[W_DA_LOW +: 40]};
  assign item_sa     = word[W_SA +: 48];
  assign item_bd     = word[RI_BD +: 12];
  assign item_port   = word[RI_PORT +: 11];
  assign item_es     = word[RI_ES +: 8];
  assign item_remote = word[RI_REMOTE];
  assign item_seq    = word[W_SEQ +: 32];
  assign item_dest   = word[W_DEST +: 15];
  assign item_static = word[W_STATIC];
  assign item_sticky = word[W_STICKY];

endmodule
