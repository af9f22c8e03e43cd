// =============================================================================
// power_activity_top.sv: chip testbench with an activity dump window
// =============================================================================

`timescale 1ns/1ps

module power_activity_top;

  brubru_tb bench ();

  // ===========================================================================
  // Window
  // ===========================================================================

  // The window opens once the run's configuration is over and stays open
  // until the testbench ends the run. Pins mark the opening, so the window
  // does not lean on the testbench's own variables.
  string vcd_file;
  string window;
  real   window_start = -1.0;

  initial begin
    if (!$value$plusargs("vcd=%s", vcd_file) || !$value$plusargs("window=%s", window)) begin
      $display("POWER FAIL: +vcd=FILE and +window=RUN are needed");
      $fatal(1);
    end

    case (window)
      // the ID read has been answered
      "idle": begin
        @(negedge bench.ring_frame);
        #(1000.0);
      end
      // the time pulse that aligns the schedule frame has ended
      "track": begin
        @(negedge bench.tp_in);
      end
      // the first record byte is at the pins
      "workload": begin
        @(posedge bench.meas_valid);
      end
      default: begin
        $display("POWER FAIL: no window named %s", window);
        $fatal(1);
      end
    endcase

    // Cell pins lie one level below the netlist top, so depth 2 reaches them.
    $dumpfile(vcd_file);
    $dumpvars(2, bench.dut);
    window_start = $realtime;
    $display("POWER WINDOW start %0.3f ns", window_start);
  end

  final begin
    if (window_start < 0.0)
      $display("POWER WINDOW never opened");
    else
      $display("POWER WINDOW end %0.3f ns, length %0.3f ns", $realtime, $realtime - window_start);
  end

endmodule
