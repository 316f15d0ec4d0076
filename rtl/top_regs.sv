// ----------------------------------------------------------------------------
// top_regs.sv  AXI4-Lite slave and control registers
// ----------------------------------------------------------------------------

module top_regs (
  input  logic               test_mode,
  input  logic               ctl_clk,
  input  logic               ctl_rst_n,
  input  logic               core_up_ctl,

  input  logic               axi_awvalid,
  output logic               axi_awready,
  // Offsets are decoded from bits 7:2 only
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]        axi_awaddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic               axi_wvalid,
  output logic               axi_wready,
  input  logic [31:0]        axi_wdata,
  input  logic [3:0]         axi_wstrb,
  output logic               axi_bvalid,
  input  logic               axi_bready,
  output logic [1:0]         axi_bresp,
  input  logic               axi_arvalid,
  output logic               axi_arready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]        axi_araddr,
  // verilator lint_on UNUSEDSIGNAL
  output logic               axi_rvalid,
  input  logic               axi_rready,
  output logic [31:0]        axi_rdata,
  output logic [1:0]         axi_rresp,

  input  logic               core_ready,
  input  logic               group_busy,
  input  logic [2:0]         fifo_level,
  input  logic               fifo_full,
  input  logic [8:0][31:0]   counts,

  output logic [1:0]         engine,
  output logic               learn_enable,
  output logic               aging_enable,
  output logic [31:0]        age_period,
  output logic [15:0]        window_ticks,
  output logic [28:0]        digest,

  output logic               push,
  output logic [2:0]         push_code,
  output logic [137:0]       push_words
);

  // ==========================================================================
  // Register map, word index of the byte offset
  // ==========================================================================

  localparam logic [5:0] A_ID         = 6'h00;
  localparam logic [5:0] A_CTRL       = 6'h01;
  localparam logic [5:0] A_STATUS     = 6'h02;
  localparam logic [5:0] A_AGE_PERIOD = 6'h03;
  localparam logic [5:0] A_WINDOW     = 6'h04;
  localparam logic [5:0] A_DIGEST     = 6'h05;
  localparam logic [5:0] A_STAGE0     = 6'h08;
  localparam logic [5:0] A_STAGE4     = 6'h0C;
  localparam logic [5:0] A_COMMAND    = 6'h0D;
  localparam logic [5:0] A_COUNT0     = 6'h10;
  localparam logic [5:0] A_COUNT8     = 6'h18;

  localparam logic [31:0] BLOCK_ID         = 32'h4556_4E31;
  localparam logic [31:0] AGE_PERIOD_RESET = 32'h0001_0000;
  localparam logic [15:0] WINDOW_RESET     = 16'h0040;

  logic up;

  assign up        = ctl_rst_n & core_up_ctl;
  assign axi_bresp = 2'b00;
  assign axi_rresp = 2'b00;

  // ==========================================================================
  // Write address and data
  // ==========================================================================

  logic       aw_full;
  logic [5:0] aw_index;
  logic       w_full;
  logic [31:0] w_data;
  logic [3:0] w_strb;
  logic       aw_take;
  logic       w_take;
  logic       write_do;
  logic       aw_full_next;
  logic       w_full_next;
  logic       bvalid_next;

  assign aw_take      = axi_awvalid & axi_awready;
  assign w_take       = axi_wvalid & axi_wready;
  assign write_do     = aw_full & w_full;
  assign aw_full_next = aw_take | (aw_full & !write_do);
  assign w_full_next  = w_take | (w_full & !write_do);
  assign bvalid_next  = write_do | (axi_bvalid & !axi_bready);

  // Every write is held off while the install FIFO is full, because the
  // ready outputs are registered and cannot see the address. A transfer in
  // flight belongs to the control domain and ends only with its reset: a
  // core reset lowers the readies and lets the transfer finish.
  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      aw_full     <= 1'b0;
      w_full      <= 1'b0;
      axi_bvalid  <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready  <= 1'b0;
    end else begin
      aw_full     <= aw_full_next;
      w_full      <= w_full_next;
      axi_bvalid  <= bvalid_next;
      axi_awready <= up & !aw_full_next & !bvalid_next & !fifo_full;
      axi_wready  <= up & !w_full_next & !bvalid_next & !fifo_full;
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (aw_take) begin
      aw_index <= axi_awaddr[7:2];
    end
    if (w_take) begin
      w_data <= axi_wdata;
      w_strb <= axi_wstrb;
    end
  end

  // ==========================================================================
  // Control and staging registers
  // ==========================================================================

  logic [3:0]       ctrl;
  logic [4:0][31:0] stage;

  function automatic logic [31:0] merge(input logic [31:0] old_value,
                                        input logic [31:0] new_value,
                                        input logic [3:0]  strobe);
    logic [31:0] value;

    for (int i = 0; i < 4; i++) begin
      value[8*i +: 8] = strobe[i] ? new_value[8*i +: 8] : old_value[8*i +: 8];
    end
    return value;
  endfunction

  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      ctrl         <= '0;
      age_period   <= AGE_PERIOD_RESET;
      window_ticks <= WINDOW_RESET;
      digest       <= '0;
    end else if (write_do) begin
      if (aw_index == A_CTRL && w_strb[0]) begin
        ctrl <= w_data[3:0];
      end
      if (aw_index == A_AGE_PERIOD) begin
        age_period <= merge(age_period, w_data, w_strb);
      end
      if (aw_index == A_WINDOW) begin
        window_ticks <= 16'(merge({16'h0000, window_ticks}, w_data, w_strb));
      end
      if (aw_index == A_DIGEST) begin
        digest <= 29'(merge({3'b000, digest}, w_data, w_strb));
      end
    end
  end

  // The staging words reset to zero, so each gate also opens while the
  // control reset is held
  for (genvar i = 0; i < 5; i++) begin : g_stage
    logic stage_write;

    assign stage_write = write_do & (aw_index == A_STAGE0 + 6'(i));

    top_gated_reg #(
      .WIDTH (32)
    ) u_stage (
      .clk       (ctl_clk),
      .test_mode (test_mode),
      .enable    (stage_write | !ctl_rst_n),
      .d         (ctl_rst_n ? merge(stage[i], w_data, w_strb) : 32'h0),
      .q         (stage[i])
    );
  end

  assign engine       = ctrl[1:0];
  assign learn_enable = ctrl[2];
  assign aging_enable = ctrl[3];

  // ==========================================================================
  // Install command push
  // ==========================================================================

  assign push_code  = w_data[2:0];
  assign push_words = {stage[4][9:0], stage[3], stage[2], stage[1], stage[0]};
  assign push       = write_do & (aw_index == A_COMMAND)
                    & (push_code >= 3'd1) & (push_code <= 3'd5);

  // ==========================================================================
  // Read channel
  // ==========================================================================

  logic       ar_full;
  logic [5:0] ar_index;
  logic       ar_take;
  logic       ar_full_next;
  logic       rvalid_next;
  logic [31:0] read_value;

  assign ar_take      = axi_arvalid & axi_arready;
  assign ar_full_next = ar_take;
  assign rvalid_next  = ar_full | (axi_rvalid & !axi_rready);

  always_comb begin
    read_value = '0;
    case (ar_index)
      A_ID:         read_value = BLOCK_ID;
      A_CTRL:       read_value = {28'h0, ctrl};
      A_STATUS:     read_value = {27'h0, group_busy, fifo_level, core_ready};
      A_AGE_PERIOD: read_value = age_period;
      A_WINDOW:     read_value = {16'h0000, window_ticks};
      A_DIGEST:     read_value = {3'b000, digest};
      default: begin
        if (ar_index >= A_STAGE0 && ar_index <= A_STAGE4) begin
          read_value = stage[3'(ar_index - A_STAGE0)];
        end else if (ar_index >= A_COUNT0 && ar_index <= A_COUNT8) begin
          read_value = counts[4'(ar_index - A_COUNT0)];
        end
      end
    endcase
  end

  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      ar_full     <= 1'b0;
      axi_rvalid  <= 1'b0;
      axi_arready <= 1'b0;
    end else begin
      ar_full     <= ar_full_next;
      axi_rvalid  <= rvalid_next;
      axi_arready <= up & !ar_full_next & !rvalid_next;
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (ar_take) begin
      ar_index <= axi_araddr[7:2];
    end
    if (ar_full) begin
      axi_rdata <= read_value;
    end
  end

endmodule
