// ----------------------------------------------------------------------------
// equal_pace_tb.sv  Old and new top_pace under the same random inputs
// ----------------------------------------------------------------------------

module equal_pace_tb;
  import evpn_pkg::*;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic [BANKS-1:0] port_charge;
  logic             port_idle;
  logic [BANKS-1:0] bank_install;
  logic [BANKS-1:0] bank_idle;
  logic [BANKS-1:0] bank_aging_visit;
  logic [BANKS-1:0] bank_window_visit;
  logic [BANKS-1:0] full_old, full_new, room_old, room_new;
  logic             hold_old, hold_new;

  top_pace_old u_old (.clk, .rst_n, .port_charge, .port_idle, .bank_install, .bank_idle, .bank_aging_visit,
                      .bank_window_visit, .full(full_old), .walker_hold(hold_old), .install_room(room_old));
  top_pace     u_new (.clk, .rst_n, .port_charge, .port_idle, .bank_install, .bank_idle, .bank_aging_visit,
                      .bank_window_visit, .full(full_new), .walker_hold(hold_new), .install_room(room_new));

  always #1 clk = ~clk;

  int errors    = 0;
  int saturated = 0;

  initial begin
    for (int n = 0; n < 2000000; n++) begin
      @(negedge clk);
      rst_n = (n % 300000) >= 3;

      // Phases of heavy charges, light charges and pure payback, so that
      // the counts rise to saturation and drain to zero
      case ((n / 3000) % 4)
        0: begin port_charge = BANKS'($urandom); bank_idle = BANKS'($urandom & $urandom); end
        1: begin port_charge = BANKS'($urandom & $urandom & $urandom); bank_idle = BANKS'($urandom | $urandom); end
        2: begin port_charge = BANKS'($urandom & $urandom); bank_idle = BANKS'($urandom); end
        default: begin port_charge = '0; bank_idle = '1; end
      endcase
      port_idle         = 1'($urandom);
      bank_install      = ((n / 3000) % 4 == 3) ? '0 : BANKS'($urandom & $urandom & $urandom);
      bank_aging_visit  = ((n / 3000) % 4 == 3) ? '0 : BANKS'($urandom & $urandom & $urandom & $urandom);
      bank_window_visit = ((n / 3000) % 4 == 3) ? '0 : BANKS'($urandom & $urandom & $urandom & $urandom);
      #0.5;

      // Outputs and every bank's counters
      if (full_old !== full_new || room_old !== room_new || hold_old !== hold_new) begin
        errors++;
      end
      if (u_old.g_bank[0].queued !== u_new.g_bank[0].queued || u_old.g_bank[0].owed !== u_new.g_bank[0].owed ||
          u_old.g_bank[0].reads !== u_new.g_bank[0].reads || u_old.g_bank[1].queued !== u_new.g_bank[1].queued ||
          u_old.g_bank[1].owed !== u_new.g_bank[1].owed || u_old.g_bank[1].reads !== u_new.g_bank[1].reads ||
          u_old.g_bank[2].queued !== u_new.g_bank[2].queued || u_old.g_bank[2].owed !== u_new.g_bank[2].owed ||
          u_old.g_bank[2].reads !== u_new.g_bank[2].reads || u_old.g_bank[3].queued !== u_new.g_bank[3].queued ||
          u_old.g_bank[3].owed !== u_new.g_bank[3].owed || u_old.g_bank[3].reads !== u_new.g_bank[3].reads) begin
        errors++;
      end
      if (u_old.g_bank[0].reads == '1 || u_old.g_bank[0].owed == '1) begin
        saturated++;
      end
    end
    $display("equal_pace: %0d mismatches in 2000000 cycles, bank 0 saturated in %0d", errors, saturated);
    if (errors != 0) $display("equal_pace: FAIL");
    else             $display("equal_pace: PASS");
    $finish;
  end
endmodule
