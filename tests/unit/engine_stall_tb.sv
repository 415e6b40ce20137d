// HKDF engine stalls while the top-level testbench runs one of its tests
module engine_stall_tb;

  import tilcara_pkg::*;

  tilcara_tb bench ();

  // A key waits while its engine offers it and the context store has not taken it. An engine
  // stalls when its next job has finished its third compression and the key still waits, since
  // the fourth compression overwrites the key. The key path runs through the store's read port
  // to the unmask engine, whose result is a pulse, so the verdict port cannot hold it back and
  // no stall is allowed in any test.
  longint wait_cycles [ENGINES];
  longint longest_wait [ENGINES];
  longint stall_cycles [ENGINES];
  longint keys [ENGINES];

  for (genvar k = 0; k < ENGINES; k++) begin : g_engine
    longint current_wait = 0;

    initial begin
      wait_cycles[k] = 0;
      longest_wait[k] = 0;
      stall_cycles[k] = 0;
      keys[k] = 0;
    end

    always @(posedge bench.clk) begin
      if (bench.dut.u_engine[k].u_hkdf.key_valid === 1'b1 && bench.dut.u_engine[k].u_hkdf.key_ready !== 1'b1) begin
        current_wait++;
        wait_cycles[k]++;
        if (current_wait > longest_wait[k]) begin
          longest_wait[k] = current_wait;
        end
      end else begin
        current_wait = 0;
      end
      if (bench.dut.u_engine[k].u_hkdf.key_valid === 1'b1 && bench.dut.u_engine[k].u_hkdf.key_ready === 1'b1) begin
        keys[k]++;
      end
      if (bench.dut.u_engine[k].u_hkdf.finished === 1'b1 && bench.dut.u_engine[k].u_hkdf.blocked === 1'b1) begin
        stall_cycles[k]++;
        $error("engine %0d stalled at cycle %0d with its key waiting %0d cycles", k, bench.cycle, current_wait);
      end
    end
  end

  final begin
    longint stalls;
    stalls = 0;
    for (int k = 0; k < ENGINES; k++) begin
      $display("engine %0d: %0d keys, key waits %0d cycles in all and at most %0d, %0d stall cycles", k, keys[k],
               wait_cycles[k], longest_wait[k], stall_cycles[k]);
      stalls += stall_cycles[k];
    end
    if (stalls == 0 && bench.error_count == 0) begin
      $display("PASS");
    end else begin
      $error("FAIL: %0d stall cycles, %0d bench errors", stalls, bench.error_count);
    end
  end

endmodule
