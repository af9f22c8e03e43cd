// ============================================================================
// lane.sv : one tracking channel with its own clock gate
// ============================================================================

module lane
  import brubru_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  sample_t          sample,
  input  lane_config_t     lane_config,
  input  logic             run,
  input  logic [15:0]      epoch_len,
  input  logic [31:0]      timebase,
  input  logic [23:0]      sample_count,
  output logic             dump_request,
  output dump_t            dump,
  input  logic             dump_grant,
  output logic             record_request,
  output lane_record_t     record,
  input  logic             record_taken,
  output logic             record_dropped,
  output logic             overrun,
  output logic             start,
  input  reload_t          reload,
  output logic             active
);

  localparam int WIPED_BITS = 6;

  // Control
  logic                         lane_clk;
  logic                         advance_clk;
  logic                         word_clk;
  logic                         capture_clk;
  logic                         running;
  logic                         start_request;
  logic                         starting;
  logic                         take;
  logic                         reload_hit;
  logic                         reload_load;
  logic                         advancing;
  logic                         loading;
  logic [2:0]                   outstanding;
  logic [4:0]                   pseudolite;
  logic                         near;

  // Oscillators and code
  logic [FREQ_BITS-1:0]         carrier_word;
  logic [PHASE_BITS-1:0]        carrier_phase;
  logic [FREQ_BITS-1:0]         code_word;
  logic [PHASE_BITS-1:0]        code_phase;
  logic                         tick;
  logic                         early;
  logic                         prompt;
  logic                         late;
  logic [HALFCHIP_BITS-1:0]     halfchip;

  // Stage 0, blanking and wipeoff
  logic                         integrate;
  logic [2:0]                   phase_index;
  logic                         cos_large;
  logic                         cos_negative;
  logic                         sin_negative;
  logic signed [WIPED_BITS-1:0] i_single;
  logic signed [WIPED_BITS-1:0] q_single;
  logic signed [WIPED_BITS-1:0] i_double;
  logic signed [WIPED_BITS-1:0] q_double;
  logic signed [WIPED_BITS-1:0] cos_i;
  logic signed [WIPED_BITS-1:0] sin_q;
  logic signed [WIPED_BITS-1:0] cos_q;
  logic signed [WIPED_BITS-1:0] sin_i;
  logic signed [WIPED_BITS-1:0] rotated_i;
  logic signed [WIPED_BITS-1:0] rotated_q;
  logic [COUNT_BITS-1:0]        epoch_count;
  logic                         epoch_end;

  // Stage 1, accumulation and dump
  logic signed [WIPED_BITS-1:0] wiped_i;
  logic signed [WIPED_BITS-1:0] wiped_q;
  logic                         chip_early;
  logic                         chip_prompt;
  logic                         chip_late;
  logic                         integrated;
  logic                         epoch_done;
  logic                         clear;
  logic                         overrun_now;
  logic                         capture;
  logic                         drop_now;
  logic [COUNT_BITS-1:0]        unblanked;
  logic [COUNT_BITS-1:0]        unblanked_total;
  logic [TAG_BITS-1:0]          tag;
  logic                         overrun_flag;

  // Dump and record fields
  logic signed [ACC_BITS-1:0]   early_i;
  logic signed [ACC_BITS-1:0]   early_q;
  logic signed [ACC_BITS-1:0]   prompt_i;
  logic signed [ACC_BITS-1:0]   prompt_q;
  logic signed [ACC_BITS-1:0]   late_i;
  logic signed [ACC_BITS-1:0]   late_q;
  logic [COUNT_BITS-1:0]        dump_count;
  logic [FREQ_BITS-1:0]         dump_carrier_word;
  logic [FREQ_BITS-1:0]         dump_code_word;
  logic [TIME_BITS-1:0]         epoch_stamp;
  logic [23:0]                  sample_stamp;
  logic [23:0]                  carrier_stamp;
  logic [23:0]                  code_stamp;
  logic [HALFCHIP_BITS-1:0]     halfchip_stamp;

  // --------------------------------------------------------------------------
  // Start, park and clock gate
  // --------------------------------------------------------------------------
  // A start waits until the last dump has been granted and its reload has
  // landed, because an older reload would otherwise overwrite the start
  // words and set the state-valid bit that the start has cleared.
  assign reload_hit    = reload.valid & (reload.lane == LANE_BITS'(INDEX));
  assign reload_load   = reload_hit & ~reload.hold;
  assign start_request = run & ~running;
  assign starting      = start_request & ~dump_request & (outstanding == '0);
  assign active        = running | start_request | dump_request | record_request | (outstanding != '0);
  assign take          = sample.valid & running & run;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      ((active) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= starting | (running & run);
    end
  end

  always_ff @(posedge lane_clk) begin
    if (starting) begin
      pseudolite <= lane_config.pseudolite;
      near       <= lane_config.near;
    end
  end

  // --------------------------------------------------------------------------
  // Oscillators and code generator
  // --------------------------------------------------------------------------
  // Phases, code and epoch count change only at a start or a sample, and the
  // words only at a start or a reload, so each group has its own gate.
  assign advancing = starting | take;
  assign loading   = starting | reload_load;

  clock_gate u_advance_gate (
    .clk         (lane_clk),
    .enable      ((advancing) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (advance_clk)
  );

  clock_gate u_word_gate (
    .clk         (lane_clk),
    .enable      ((loading) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  carrier_nco u_carrier_nco (
    .word_clk    (word_clk),
    .phase_clk   (advance_clk),
    .start       (starting),
    .start_word  (lane_config.carrier_freq),
    .reload_word (reload.carrier_freq),
    .word        (carrier_word),
    .phase       (carrier_phase)
  );

  code_nco u_code_nco (
    .word_clk    (word_clk),
    .phase_clk   (advance_clk),
    .start       (starting),
    .start_word  (lane_config.code_freq),
    .reload_word (reload.code_freq),
    .word        (code_word),
    .phase       (code_phase),
    .tick        (tick)
  );

  gold_code u_gold_code (
    .clk            (advance_clk),
    .start          (starting),
    .seed           (lane_config.seed),
    .start_halfchip (lane_config.halfchip),
    .tick           (tick),
    .early          (early),
    .prompt         (prompt),
    .late           (late),
    .halfchip       (halfchip)
  );

  // --------------------------------------------------------------------------
  // Stage 0: blanking
  // --------------------------------------------------------------------------
  assign integrate = sample.window[pseudolite] & (~sample.flag | near);

  // --------------------------------------------------------------------------
  // Stage 0: carrier wipeoff
  // --------------------------------------------------------------------------
  // The eight (cos, sin) pairs are (2, 1) and (1, 2) with signs, so each
  // product is the sample or its double, negated where the sign is set.
  assign phase_index  = carrier_phase[PHASE_BITS-1 -: 3];
  assign cos_large    = ~(phase_index[1] ^ phase_index[0]);
  assign cos_negative = phase_index[2] ^ phase_index[1];
  assign sin_negative = phase_index[2];

  assign i_single = {{(WIPED_BITS-SAMPLE_BITS){sample.i[SAMPLE_BITS-1]}}, sample.i};
  assign q_single = {{(WIPED_BITS-SAMPLE_BITS){sample.q[SAMPLE_BITS-1]}}, sample.q};
  assign i_double = i_single <<< 1;
  assign q_double = q_single <<< 1;

  assign cos_i = cos_large ? i_double : i_single;
  assign sin_q = cos_large ? q_single : q_double;
  assign cos_q = cos_large ? q_double : q_single;
  assign sin_i = cos_large ? i_single : i_double;

  assign rotated_i = (cos_negative ? -cos_i : cos_i) + (sin_negative ? -sin_q : sin_q);
  assign rotated_q = (cos_negative ? -cos_q : cos_q) + (sin_negative ? sin_i : -sin_i);

  // --------------------------------------------------------------------------
  // Stage 0: epoch count
  // --------------------------------------------------------------------------
  // Reaching or passing the length ends the epoch, so a length written
  // below the running count ends it at the next sample.
  assign epoch_end = ({1'b0, epoch_count} + 1'b1) >= {1'b0, epoch_len};

  always_ff @(posedge advance_clk) begin
    if (starting | epoch_end) begin
      epoch_count <= '0;
    end else begin
      epoch_count <= epoch_count + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 0 to 1 registers
  // --------------------------------------------------------------------------
  // Idle cycles carry zero samples and chips, so the accumulators hold
  // without an enable and an unloaded generator never reaches them.
  always_ff @(posedge lane_clk) begin
    if (take & integrate) begin
      wiped_i <= rotated_i;
      wiped_q <= rotated_q;
    end else begin
      wiped_i <= '0;
      wiped_q <= '0;
    end
    chip_early  <= take & early;
    chip_prompt <= take & prompt;
    chip_late   <= take & late;
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      integrated <= 1'b0;
      epoch_done <= 1'b0;
    end else begin
      integrated <= take & integrate;
      epoch_done <= take & epoch_end;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1: epoch end decisions
  // --------------------------------------------------------------------------
  // A grant in the epoch-end cycle frees the dump registers at that edge,
  // so the new epoch is captured and no overrun is counted.
  assign clear       = starting | epoch_done;
  assign overrun_now = epoch_done & dump_request & ~dump_grant;
  assign capture     = epoch_done & ~overrun_now;
  assign drop_now    = capture & record_request & ~record_taken;

  // --------------------------------------------------------------------------
  // Stage 1: capture clock
  // --------------------------------------------------------------------------
  // The dump and record registers load only at a capture, so they take a
  // clock gated by it in place of a hold multiplexer on every bit.
  clock_gate u_capture_gate (
    .clk         (lane_clk),
    .enable      ((capture) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  // --------------------------------------------------------------------------
  // Stage 1: correlators
  // --------------------------------------------------------------------------
  correlator #(
    .WIPED_BITS (WIPED_BITS)
  ) u_early (
    .clk         (lane_clk),
    .capture_clk (capture_clk),
    .clear       (clear),
    .chip        (chip_early),
    .wiped_i     (wiped_i),
    .wiped_q     (wiped_q),
    .dump_i      (early_i),
    .dump_q      (early_q)
  );

  correlator #(
    .WIPED_BITS (WIPED_BITS)
  ) u_prompt (
    .clk         (lane_clk),
    .capture_clk (capture_clk),
    .clear       (clear),
    .chip        (chip_prompt),
    .wiped_i     (wiped_i),
    .wiped_q     (wiped_q),
    .dump_i      (prompt_i),
    .dump_q      (prompt_q)
  );

  correlator #(
    .WIPED_BITS (WIPED_BITS)
  ) u_late (
    .clk         (lane_clk),
    .capture_clk (capture_clk),
    .clear       (clear),
    .chip        (chip_late),
    .wiped_i     (wiped_i),
    .wiped_q     (wiped_q),
    .dump_i      (late_i),
    .dump_q      (late_q)
  );

  // --------------------------------------------------------------------------
  // Stage 1: unblanked count
  // --------------------------------------------------------------------------
  assign unblanked_total = unblanked + COUNT_BITS'(integrated);

  always_ff @(posedge lane_clk) begin
    if (clear) begin
      unblanked <= '0;
    end else begin
      unblanked <= unblanked_total;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1: dump and record registers
  // --------------------------------------------------------------------------
  always_ff @(posedge capture_clk) begin
    dump_count        <= unblanked_total;
    dump_carrier_word <= carrier_word;
    dump_code_word    <= code_word;
    epoch_stamp       <= timebase;
    sample_stamp      <= sample_count;
    carrier_stamp     <= carrier_phase[PHASE_BITS-1 -: 24];
    code_stamp        <= code_phase[PHASE_BITS-1 -: 24];
    halfchip_stamp    <= halfchip;
  end

  always_ff @(posedge lane_clk) begin
    if (capture) begin
      overrun_flag <= 1'b0;
    end else if (overrun_now) begin
      overrun_flag <= 1'b1;
    end
  end

  assign dump = '{
    early_i:      early_i,
    early_q:      early_q,
    prompt_i:     prompt_i,
    prompt_q:     prompt_q,
    late_i:       late_i,
    late_q:       late_q,
    count:        dump_count,
    carrier_freq: dump_carrier_word,
    code_freq:    dump_code_word,
    tag:          tag
  };

  assign record = '{
    epoch_stamp:   epoch_stamp,
    sample_stamp:  sample_stamp,
    carrier_phase: carrier_stamp,
    code_phase:    code_stamp,
    halfchip:      halfchip_stamp,
    overrun:       overrun_flag,
    tag:           tag
  };

  // --------------------------------------------------------------------------
  // Requests, reload count and event pulses
  // --------------------------------------------------------------------------
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_request   <= 1'b0;
      record_request <= 1'b0;
      tag            <= '0;
      outstanding    <= '0;
      start          <= 1'b0;
      overrun        <= 1'b0;
      record_dropped <= 1'b0;
    end else begin
      dump_request   <= capture | (dump_request & ~dump_grant);
      record_request <= capture | (record_request & ~record_taken);
      if (capture) begin
        tag <= tag + 1'b1;
      end
      outstanding    <= outstanding + 3'(dump_grant) - 3'(reload_hit);
      start          <= starting;
      overrun        <= overrun_now;
      record_dropped <= drop_now;
    end
  end

  // --------------------------------------------------------------------------
  // Interface checks
  // --------------------------------------------------------------------------
  strobe_spacing  : assert property (@(posedge clk) disable iff (!rst_n) sample.valid |=> !sample.valid);
  grant_requested : assert property (@(posedge clk) disable iff (!rst_n) dump_grant |-> dump_request);
  take_requested  : assert property (@(posedge clk) disable iff (!rst_n) record_taken |-> record_request);
  reload_expected : assert property (@(posedge clk) disable iff (!rst_n) reload_hit |-> (outstanding != '0));

endmodule
