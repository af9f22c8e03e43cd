// ============================================================================
// dump_arbiter.sv : round-robin grant of lane dumps to the engine
// ============================================================================

module dump_arbiter
  import brubru_pkg::*;
#(
  parameter int CHANNELS = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic [CHANNELS-1:0]     dump_request,
  input  dump_t [CHANNELS-1:0]    dumps,
  output logic [CHANNELS-1:0]     dump_grant,
  input  logic [15:0]             timebase,

  output logic                    engine_valid,
  output logic [LANE_BITS-1:0]    engine_lane,
  output dump_t                   engine_dump,
  output logic [15:0]             engine_stamp,

  output logic                    grant_count,
  output logic                    busy
);

  localparam int LOWER = (CHANNELS + 1) / 2;

  // --------------------------------------------------------------------------
  // Round-robin choice
  // --------------------------------------------------------------------------
  logic [CHANNELS-1:0] eligible;
  logic [CHANNELS-1:0] after_last;
  logic [CHANNELS-1:0] above_last;
  logic [CHANNELS-1:0] choice;
  logic [LANE_BITS-1:0] choice_lane;

  // The lane granted last cycle still shows its request, so it is masked
  assign eligible = dump_request & ~dump_grant;
  assign after_last = eligible & above_last;

  function automatic logic [CHANNELS-1:0] first_one(logic [CHANNELS-1:0] vector);
    logic seen;
    seen = 1'b0;
    for (int n = 0; n < CHANNELS; n++) begin
      first_one[n] = vector[n] && !seen;
      seen = seen || vector[n];
    end
  endfunction

  assign choice = (|after_last) ? first_one(after_last) : first_one(eligible);

  always_comb begin
    choice_lane = '0;
    for (int n = 0; n < CHANNELS; n++)
      if (choice[n])
        choice_lane = choice_lane | LANE_BITS'(n);
  end

  // --------------------------------------------------------------------------
  // Stage 0: grant and first mux level per half
  // --------------------------------------------------------------------------
  dump_t lower_next;
  dump_t upper_next;
  dump_t lower_dump;
  dump_t upper_dump;
  logic [LANE_BITS-1:0] granted_lane;
  logic [15:0] granted_stamp;

  // A half that holds no grant registers zero, so stage 1 can merge by OR
  always_comb begin
    lower_next = '0;
    upper_next = '0;
    for (int n = 0; n < LOWER; n++)
      if (choice[n])
        lower_next = lower_next | dumps[n];
    for (int n = LOWER; n < CHANNELS; n++)
      if (choice[n])
        upper_next = upper_next | dumps[n];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_grant <= '0;
      above_last <= '1;
    end else begin
      dump_grant <= choice;
      if (|choice)
        above_last <= ~(choice | (choice - 1'b1));
    end
  end

  always_ff @(posedge clk) begin
    lower_dump <= lower_next;
    upper_dump <= upper_next;
    granted_lane <= choice_lane;
    granted_stamp <= timebase;
  end

  // --------------------------------------------------------------------------
  // Stage 1: second mux level at the engine input
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      engine_valid <= 1'b0;
    else
      engine_valid <= |dump_grant;
  end

  always_ff @(posedge clk) begin
    engine_dump <= lower_dump | upper_dump;
    engine_lane <= granted_lane;
    engine_stamp <= granted_stamp;
  end

  assign grant_count = |dump_grant;
  assign busy = (|dump_request) | (|dump_grant) | engine_valid;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  grant_one_hot : assert property (@(posedge clk) disable iff (!rst_n)
    (dump_grant & (dump_grant - 1'b1)) == '0);

endmodule
