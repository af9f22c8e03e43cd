// =============================================================================
// force_probe_tb.sv: how a force on a kit cell pin spreads
// =============================================================================

`timescale 1ns/1ps

module force_probe_tb;

  // One net, shared by two gates and three scan flops, one of them a spare
  logic drive = 0;
  logic other = 1;
  logic clock = 0;
  wire  shared = drive;
  wire  nand_out, inverter_out, first_q, second_q, spare_q, spare_q_n;

  sg13g2_nand2_1   u_nand     (.A(shared), .B(other), .Y(nand_out));
  sg13g2_inv_1     u_inverter (.A(shared), .Y(inverter_out));
  sg13g2_sdfrbpq_1 u_first    (.Q(first_q), .CLK(clock), .D(shared), .RESET_B(1'b1), .SCD(1'b0), .SCE(1'b0));
  sg13g2_sdfrbpq_1 u_second   (.Q(second_q), .CLK(clock), .D(shared), .RESET_B(1'b1), .SCD(1'b0), .SCE(1'b0));
  sg13g2_sdfrbp_1  u_spare    (.Q(spare_q), .Q_N(spare_q_n), .CLK(clock), .D(shared), .RESET_B(1'b1), .SCD(1'b0),
                               .SCE(1'b0));

  int failures = 0;

  task automatic expect_value(string what, logic value, logic want);
    if (value !== want) begin
      $display("PROBE wrong: %s is %b, expected %b", what, value, want);
      failures++;
    end
  endtask

  task automatic pulse();
    #1 clock = 1;
    #1 clock = 0;
    #1;
  endtask

  initial begin
    #1;

    // Port of an input pin
    force u_nand.A = 1'b1;
    #1;
    if (inverter_out !== 1'b1)
      $display("PROBE finding: a force on u_nand.A reaches the net's other loads (u_inverter.Y is %b), so a branch fault cannot be forced at the port",
               inverter_out);
    else
      $display("PROBE finding: a force on u_nand.A stays at that pin");
    release u_nand.A;
    #1;

    // Combinational cell: the output as the function of the stuck input
    force u_nand.Y = ~(1'b1 & u_nand.B);
    #1;
    expect_value("u_nand.Y with A stuck-at-1", nand_out, 1'b0);
    expect_value("the shared net", shared, 1'b0);
    expect_value("u_inverter.Y", inverter_out, 1'b1);
    other = 0;
    #1;
    expect_value("u_nand.Y with A stuck-at-1 and B low", nand_out, 1'b1);
    other = 1;
    release u_nand.Y;
    drive = 1;
    #1;
    expect_value("u_nand.Y after the release", nand_out, 1'b0);
    drive = 0;
    #1;

    // Sequential cell: the model's delayed copy of the pin
    force u_first.delayed_D = 1'b1;
    pulse();
    expect_value("u_first.Q with D stuck-at-1", first_q, 1'b1);
    expect_value("u_second.Q", second_q, 1'b0);
    expect_value("u_spare.Q", spare_q, 1'b0);
    expect_value("the shared net", shared, 1'b0);
    release u_first.delayed_D;
    pulse();
    expect_value("u_first.Q after the release", first_q, 1'b0);

    force u_spare.delayed_D = 1'b1;
    pulse();
    expect_value("u_spare.Q with D stuck-at-1", spare_q, 1'b1);
    expect_value("u_spare.Q_N with D stuck-at-1", spare_q_n, 1'b0);
    expect_value("u_first.Q", first_q, 1'b0);
    release u_spare.delayed_D;
    pulse();
    expect_value("u_spare.Q after the release", spare_q, 1'b0);

    if (failures == 0)
      $display("PROBE PASS: a force on a delayed pin or on the output as a function stays inside its cell");
    else begin
      $display("PROBE FAIL: %0d of the in-cell forces reached other loads or did not act", failures);
      $error("force probe failed");
    end
    $finish;
  end

endmodule
