// ----------------------------------------------------------------------------
// top_install_fifo.sv  Install command FIFO between the clock domains
// ----------------------------------------------------------------------------

module top_install_fifo (
  input  logic          test_mode,
  input  logic          ctl_clk,
  input  logic          ctl_rst_n,
  input  logic          core_up_ctl,
  input  logic          push,
  input  logic [2:0]    push_code,
  input  logic [137:0]  push_words,
  output logic          full,
  output logic [2:0]    level,

  input  logic          clk,
  input  logic          rst_n,
  input  logic          ctl_up_core,
  input  logic          pop,
  output logic          head_valid,
  output logic [2:0]    head_code,
  output logic [137:0]  head_words
);

  localparam int DEPTH = 4;

  // Either reset clears both pointers. Each side sees the other domain's
  // reset as a registered level, and the core only pops while both are up.
  logic [2:0]   write_ptr;
  logic [2:0]   read_ptr;
  logic [DEPTH-1:0][140:0] entry;

  // ==========================================================================
  // Write side, control clock
  // ==========================================================================

  assign level = write_ptr - read_ptr;
  assign full  = level == 3'(DEPTH);

  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n || !core_up_ctl) begin
      write_ptr <= '0;
    end else if (push) begin
      write_ptr <= write_ptr + 3'd1;
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    top_gated_reg #(
      .WIDTH (141)
    ) u_entry (
      .clk       (ctl_clk),
      .test_mode (test_mode),
      .enable    (push & (write_ptr[1:0] == 2'(i))),
      .d         ({push_code, push_words}),
      .q         (entry[i])
    );
  end

  // ==========================================================================
  // Read side, core clock
  // ==========================================================================

  assign head_valid = ctl_up_core & (write_ptr != read_ptr);
  always_comb begin
    {head_code, head_words} = '0;
    for (int i = 0; i < DEPTH; i++) begin
      {head_code, head_words} = {head_code, head_words}
                              | (read_ptr[1:0] == 2'(i) ? entry[i] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !ctl_up_core) begin
      read_ptr <= '0;
    end else if (pop) begin
      read_ptr <= read_ptr + 3'd1;
    end
  end

endmodule
