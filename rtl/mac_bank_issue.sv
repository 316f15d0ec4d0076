// ----------------------------------------------------------------------------
// mac_bank_issue.sv  Read slot arbitration, SRAM control, init sweep
// ----------------------------------------------------------------------------

module mac_bank_issue
  import evpn_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic                             head_valid,
  input  logic [REQ_W-1:0]                 head_data,
  output logic                             head_take,

  input  logic                             walk_valid,
  input  logic                             walk_aging,
  input  logic [SET_W-1:0]                 walk_set,
  input  logic [WAY_W-1:0]                 walk_way,
  output logic                             walk_take,

  input  logic                             write_full,
  input  logic                             write_coming,
  input  logic                             write_empty,
  input  logic [SET_W-1:0]                 write_set,
  input  logic [WAY_W-1:0]                 write_way,
  output logic                             write_pop,

  output logic [BANK_WAYS-1:0]             ram_ce,
  output logic [BANK_WAYS-1:0]             ram_we,
  output logic [SET_W-1:0]                 ram_addr,

  output logic                             read_valid,
  output logic [REQ_W-1:0]                 read_data,
  output logic                             read_walk,
  output logic                             read_aging,
  output logic [WAY_W-1:0]                 read_way,
  output logic [1:0]                       read_need,

  output logic                             req_credit,
  output logic                             init_done
);

  logic [1:0]       head_need;
  logic             sweep;
  logic             read_request;
  logic             read_age;
  logic [SET_W-1:0] sweep_row;
  logic [REQ_W-1:0] walk_data;

  // ==========================================================================
  // Notification entries reserved by the top
  // ==========================================================================

  // Each operation carries the entries that the top reserved for it, and
  // its response returns those that it did not use.
  always_comb begin
    case (head_data[RQ_OP +: 2])
      OP_LEARN:   head_need = 2'd2;
      OP_INSTALL: head_need = 2'd1;
      default:    head_need = 2'd0;
    endcase
  end

  // ==========================================================================
  // Slot choice
  // ==========================================================================

  // Requests go first, then writes, then the walker, which reads only with
  // the write buffer empty. It also reads in a cycle in which a decision
  // enters the empty buffer, because that write cannot use the cycle and the
  // top counts every free cycle as paying a write or a walker read. The top
  // paces the port so that a bank always finds free cycles for its writes
  // and age operations. A full write buffer still takes the cycle in which a
  // decided write waits to enter it.
  logic write_force;

  assign sweep        = !init_done;
  assign write_force  = write_full && write_coming;
  assign read_request = !sweep && !write_force && head_valid;
  assign write_pop    = !sweep && !read_request && !write_empty;
  assign read_age     = !sweep && !head_valid && write_empty && walk_valid;

  assign head_take = read_request;
  assign walk_take = read_age;

  // ==========================================================================
  // SRAM control
  // ==========================================================================

  always_comb begin
    if (sweep) begin
      ram_addr = sweep_row;
    end else if (read_request) begin
      ram_addr = head_data[RQ_SET +: SET_W];
    end else if (read_age) begin
      ram_addr = walk_set;
    end else begin
      ram_addr = write_set;
    end
  end

  always_comb begin
    for (int w = 0; w < BANK_WAYS; w++) begin
      ram_we[w] = sweep || (write_pop && write_way == WAY_W'(w));
      ram_ce[w] = read_request || read_age || ram_we[w];
    end
  end

  // ==========================================================================
  // Read stage register
  // ==========================================================================

  always_comb begin
    walk_data                       = '0;
    walk_data[RQ_SET +: SET_W]      = walk_set;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      req_credit <= 1'b0;
    end else begin
      read_valid <= read_request || read_age;
      req_credit <= read_request;
    end
  end

  always_ff @(posedge clk) begin
    if (read_request || read_age) begin
      read_data  <= read_request ? head_data : walk_data;
      read_walk  <= read_age;
      read_aging <= read_age && walk_aging;
      read_way   <= walk_way;
      read_need  <= read_request ? head_need : {1'b0, read_age && walk_aging};
    end
  end

  // ==========================================================================
  // Init sweep
  // ==========================================================================

  // Row 0 is written with zeros throughout the reset as well, which is
  // harmless and keeps the sweep free of a reset term on the SRAM pins.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_row <= '0;
      init_done <= 1'b0;
    end else if (sweep) begin
      sweep_row <= sweep_row + 1'b1;
      if (sweep_row == '1) begin
        init_done <= 1'b1;
      end
    end
  end

endmodule
