// ----------------------------------------------------------------------------
// mac_bank_events.sv  Bank event FIFO, credits and issue room
// ----------------------------------------------------------------------------

module mac_bank_events
  import evpn_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               first_valid,
  input  logic [2:0]         first_code,
  input  logic               first_old,
  input  logic               second_valid,
  input  logic [ENTRY_W-1:0] written_entry,
  input  logic [ENTRY_W-1:0] old_entry,
  input  logic [WAY_W-1:0]   way,

  input  logic               credit,
  output logic               evt_valid,
  output logic [NTF_W-1:0]   evt_data
);

  // The top reserves notification space for every event before its
  // operation is dispatched, and holds no more than NTF_DEPTH reserved, so
  // this FIFO always has room and an operation never waits for it.
  localparam int DEPTH    = NTF_DEPTH;
  localparam int PTR_W    = $clog2(DEPTH);
  localparam int ROOM_W   = $clog2(DEPTH + 1);
  localparam int CREDIT_W = $clog2(EVT_CREDITS + 1);

  function automatic logic [NTF_W-1:0] notification(input logic [2:0]         code,
                                                    input logic [ENTRY_W-1:0] entry,
                                                    input logic [WAY_W-1:0]   index);
    return {code, entry[ENTRY_W-1:E_DEST], entry[E_MOVES +: 3], entry[E_FROZEN],
            entry[E_STICKY], entry[E_STATIC], index};
  endfunction

  logic [NTF_W-1:0]    slots [DEPTH];
  logic [PTR_W-1:0]    read_ptr;
  logic [PTR_W-1:0]    write_ptr;
  logic [ROOM_W-1:0]   count;
  logic [CREDIT_W-1:0] credits;
  logic [NTF_W-1:0]    first_event;
  logic [NTF_W-1:0]    second_event;
  logic [ROOM_W-1:0]   pushed;
  logic                pop;

  // ==========================================================================
  // FIFO
  // ==========================================================================

  assign first_event  = notification(first_code, first_old ? old_entry : written_entry, way);
  assign second_event = notification(EV_EVICT, old_entry, way);
  assign pushed       = ROOM_W'(first_valid) + ROOM_W'(second_valid);
  assign pop          = (count != '0) && (credits != '0);

  // An eviction after a learn always comes with the learn event
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (first_valid && write_ptr == PTR_W'(i)) begin
        slots[i] <= first_event;
      end else if (second_valid && write_ptr + 1'b1 == PTR_W'(i)) begin
        slots[i] <= second_event;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr  <= '0;
      write_ptr <= '0;
      count     <= '0;
    end else begin
      write_ptr <= write_ptr + PTR_W'(pushed);
      read_ptr  <= read_ptr + PTR_W'(pop);
      count     <= count + pushed - ROOM_W'(pop);
    end
  end

  // ==========================================================================
  // Output and credits
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits   <= CREDIT_W'(EVT_CREDITS);
      evt_valid <= 1'b0;
    end else begin
      credits   <= credits - CREDIT_W'(pop) + CREDIT_W'(credit);
      evt_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      evt_data <= slots[read_ptr];
    end
  end

endmodule
