// ----------------------------------------------------------------------------
// resolve_weight.sv  Highest-random-weight multiplier, two stages
// ----------------------------------------------------------------------------

module resolve_weight
  import evpn_pkg::*;
(
  input  logic                clk,
  input  logic [DIGEST_W-1:0] operand,
  output logic [30:0]         weight
);

  localparam int WIDTH = 31;

  // ==========================================================================
  // Partial products
  // ==========================================================================

  function automatic int count_products();
    int count;
    count = 0;
    for (int i = 0; i < WIDTH; i++) begin
      count += int'(HRW_MULT[i]);
    end
    return count;
  endfunction

  function automatic int product_shift(input int product);
    int seen;
    int shift;
    seen = 0;
    shift = 0;
    for (int i = 0; i < WIDTH; i++) begin
      if (HRW_MULT[i]) begin
        if (seen == product) begin
          shift = i;
        end
        seen += 1;
      end
    end
    return shift;
  endfunction

  localparam int PRODUCTS = count_products();
  localparam int ROWS     = PRODUCTS + 1;

  // ==========================================================================
  // Carry-save tree schedule
  // ==========================================================================

  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int count_levels();
    int level;
    level = 0;
    while (rows_at(level) > 2) begin
      level += 1;
    end
    return level;
  endfunction

  localparam int LEVELS = count_levels();

  // Split so that simulation orders the levels without a loop
  logic [WIDTH-1:0] tree [LEVELS+1][ROWS] /* verilator split_var */;

  // Row per set bit of the multiplier, plus the increment
  for (genvar k = 0; k < PRODUCTS; k++) begin : g_product
    assign tree[0][k] = WIDTH'(operand) << product_shift(k);
  end

  assign tree[0][PRODUCTS] = HRW_ADD;

  // Three rows into two per group, carries truncated at bit 30
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int GROUPS = rows_at(l) / 3;
    localparam int SPARE  = rows_at(l) % 3;

    for (genvar g = 0; g < GROUPS; g++) begin : g_csa
      logic [WIDTH-1:0] first;
      logic [WIDTH-1:0] second;
      logic [WIDTH-1:0] third;
      logic [WIDTH-2:0] majority;

      assign first    = tree[l][3*g];
      assign second   = tree[l][3*g+1];
      assign third    = tree[l][3*g+2];
      assign majority = (first[WIDTH-2:0] & second[WIDTH-2:0])
                      | (first[WIDTH-2:0] & third[WIDTH-2:0])
                      | (second[WIDTH-2:0] & third[WIDTH-2:0]);

      assign tree[l+1][2*g]   = first ^ second ^ third;
      assign tree[l+1][2*g+1] = {majority, 1'b0};
    end

    for (genvar r = 0; r < SPARE; r++) begin : g_pass
      assign tree[l+1][2*GROUPS+r] = tree[l][3*GROUPS+r];
    end
  end

  // ==========================================================================
  // Sum and carry register, then final adder
  // ==========================================================================

  logic [WIDTH-1:0] sum_q;
  logic [WIDTH-1:0] carry_q;

  always_ff @(posedge clk) begin
    sum_q   <= tree[LEVELS][0];
    carry_q <= tree[LEVELS][1];
    weight  <= sum_q + carry_q;
  end

endmodule
