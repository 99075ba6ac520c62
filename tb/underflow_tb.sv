// ============================================================================
// underflow_tb.sv
// Underflow fault injection around the testbench
// ============================================================================

`timescale 1ns/1fs

module underflow_tb;

  sandbank_tr_tb bench ();

  // --------------------------------------------------------------------------
  // Fault injection
  // --------------------------------------------------------------------------

  // The head of a lane shows underflow when its lap tag is one lap behind
  // the read lap (Sandbank-TR Specification, section 3.1), which a writer
  // that runs ahead of its reader never leaves. On each request of the bench
  // the lap difference of one lane's head is forced to one lap behind for
  // one core cycle with a common read, and then released.
  //
  // Two faults of the bench's checks: +fault=lane moves each underflow to
  // the next lane up from the one the bench names, and +fault=clear stops
  // every write to FLAGS from clearing a bit.

  string fault;
  int    offset;

  initial begin
    offset = 0;
    if (!$value$plusargs("fault=%s", fault))
      fault = "none";
    if (fault == "lane") begin
      offset = 1;
      $display("fault: each underflow goes to the next lane up from the one the bench names");
    end else if (fault == "clear") begin
      force bench.dut.u_apb_regs.flags_clear = 12'd0;
      $display("fault: writes to FLAGS clear nothing");
    end else if (fault != "none") begin
      $display("BENCH FAIL unknown fault %s", fault);
      $finish;
    end
  end

  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : inject
      initial begin
        forever begin
          wait (bench.underflow_request && !bench.underflow_done &&
                (bench.underflow_lane + offset) % 4 == lane);

          // The read decision is taken from registers, so it stands from
          // the falling edge to the next rising one
          @(negedge bench.clk_core);
          while (bench.dut.u_aligner.common_read !== 1'b1)
            @(negedge bench.clk_core);
          force bench.dut.lane_path[lane].u_read.lap_ahead = 2'd3;
          @(negedge bench.clk_core);
          release bench.dut.lane_path[lane].u_read.lap_ahead;
          $display("fault: head of lane %0d one lap behind in core cycle %0d", lane, bench.core_cycle);
          bench.underflow_done = 1'b1;
        end
      end
    end
  endgenerate

endmodule
