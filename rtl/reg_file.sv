// ============================================================================
// reg_file.sv : registers, counters and ring command execution
// ============================================================================

module reg_file
  import brubru_pkg::*;
#(
  parameter int CHANNELS = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // ring command crossing
  input  logic                     ring_ready,
  input  logic                     command_request,
  input  logic                     command_write,
  input  logic [ADDR_BITS-1:0]     command_addr,
  input  logic [31:0]              command_data,
  output logic                     command_ack,
  output logic [1:0]               response_status,
  output logic [31:0]              response_data,
  output logic                     core_ready,
  output logic                     irq_level,

  // lanes
  output lane_config_t             lane_config [CHANNELS],
  output logic [CHANNELS-1:0]      lane_run,
  input  logic [CHANNELS-1:0]      lane_active,
  output logic [COUNT_BITS-1:0]    epoch_len [CHANNELS],

  // loop engine and detector
  output logic [COUNT_BITS-1:0]    hold_threshold,
  output loop_config_t             loop_config,
  output logic [11:0]              detect_threshold,

  // schedule sequencer
  output logic                     schedule_enable,
  output logic                     schedule_align,
  output logic                     schedule_arm,
  output logic [15:0]              slot_length,
  output logic [7:0]               last_slot,
  input  logic                     schedule_armed,
  input  logic                     schedule_bank,
  output logic                     host_enable,
  output logic                     host_write,
  output logic [7:0]               host_addr,
  output logic [31:0]              host_wdata,
  input  logic [31:0]              host_rdata,

  // events and times
  input  logic                     dump_granted,
  input  logic [CHANNELS-1:0]      lane_overrun,
  input  logic [CHANNELS-1:0]      lane_record_dropped,
  input  logic                     writer_record_dropped,
  input  logic                     sample_dropped,
  input  logic                     time_pulse,
  input  logic                     swap_done,
  input  logic [TIME_BITS-1:0]     timebase,
  input  logic [TIME_BITS-1:0]     tp_stamp,
  input  logic [31:0]              sample_count,

  output logic                     bist_start
);

  localparam int EVENT_BITS = $clog2(CHANNELS + 2);

  typedef enum logic [2:0] {
    IDLE,
    EXECUTE,
    WAIT,
    RESPOND,
    COMMIT
  } state_t;

  state_t                 state;
  logic                   request_seen;
  logic                   ring_seen;
  logic [1:0]             settle;
  logic                   start;
  logic                   command_clk;
  logic                   words_clk;
  logic                   result_clk;
  logic                   response_clk;
  logic                   write_q;
  logic [ADDR_BITS-1:0]   addr_q;
  logic [31:0]            data_q;

  // --------------------------------------------------------------------------
  // Command crossing, core end
  // --------------------------------------------------------------------------

  // Both follow the ring continuously, with no reset of their own.
  sync_cell u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (command_request),
    .q     (request_seen)
  );

  sync_cell u_ring_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (ring_ready),
    .q     (ring_seen)
  );

  // After a core reset the ring withdraws a request that the reset cut off.
  // The first cycles out of reset wait for that change to pass the
  // synchronizer, so a stale request never starts.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= '0;
    end else if (settle != 2'd3) begin
      settle <= settle + 2'd1;
    end
  end

  assign start = (state == IDLE) & (settle == 2'd3) & ring_seen & (request_seen != command_ack);

  clock_gate u_command_gate (
    .clk         (clk),
    .enable      (((state != IDLE) | (request_seen != command_ack)) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  clock_gate u_words_gate (
    .clk         (command_clk),
    .enable      ((start) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (words_clk)
  );

  // The command words were stable for a ring cycle before the request
  // toggled, so they are taken once the toggle has been synchronized.
  always_ff @(posedge words_clk) begin
    write_q <= command_write;
    addr_q  <= command_addr;
    data_q  <= command_data;
  end

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  logic                   lane_space;
  logic                   schedule_space;
  logic [3:0]             lane_index;
  logic [3:0]             lane_offset;
  logic                   lane_exists;
  logic                   schedule_refused;
  logic                   do_write;
  logic                   do_read;
  logic                   known;
  logic [31:0]            read_data;

  assign lane_space     = (addr_q[11:8] == ADDR_LANE_BASE[11:8]);
  assign schedule_space = (addr_q[11:8] == ADDR_SCHEDULE_BASE[11:8]);
  assign lane_index     = addr_q[7:4];
  assign lane_offset    = addr_q[3:0];
  assign lane_exists    = lane_space & ({1'b0, lane_index} < 5'(CHANNELS)) & (lane_offset < 4'd4);

  assign schedule_refused = schedule_space & schedule_armed;
  assign do_write         = (state == EXECUTE) & write_q;
  assign do_read          = (state == EXECUTE) & ~write_q;

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------

  // Each register has its own clock gate, opened by its write, so it holds
  // without a feedback mux and draws no clock power between writes. The
  // gates hang on the command clock, so that none of them is clocked while
  // no ring command runs. Every
  // gate also opens during reset, so that a simulation that starts with the
  // reset already low still loads the reset values.
  logic                   run_clk;
  logic                   hold_clk;
  logic                   detect_clk;
  logic                   loop_clk;
  logic                   control_clk;
  logic                   timing_clk;
  logic                   enable_clk;
  logic [CHANNELS-1:0]    run_q;
  logic [15:0]            hold_q;
  logic [11:0]            detect_q;
  logic [21:0]            loop_q;
  logic                   enable_q;
  logic                   align_q;
  logic [23:0]            timing_q;
  logic [4:0]             irq_enable_q;

  clock_gate u_run_gate (
    .clk         (command_clk),
    .enable      ((do_write & (addr_q == ADDR_LANE_RUN)) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (run_clk)
  );

  clock_gate u_hold_gate (
    .clk         (command_clk),
    .enable      ((do_write & (addr_q == ADDR_HOLD_THRESHOLD)) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  clock_gate u_detect_gate (
    .clk         (command_clk),
    .enable      ((do_write & (addr_q == ADDR_DETECT_THRESHOLD)) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (detect_clk)
  );

  clock_gate u_loop_gate (
    .clk         (command_clk),
    .enable      ((do_write & (addr_q == ADDR_LOOP_CTRL)) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (loop_clk)
  );

  clock_gate u_control_gate (
    .clk         (command_clk),
    .enable      ((do_write & (addr_q == ADDR_SCHED_CTRL)) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  clock_gate u_timing_gate (
    .clk         (command_clk),
    .enable      ((do_write & (addr_q == ADDR_SCHED_TIMING)) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (timing_clk)
  );

  clock_gate u_enable_gate (
    .clk         (command_clk),
    .enable      ((do_write & (addr_q == ADDR_IRQ_ENABLE)) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (enable_clk)
  );

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      run_q <= '0;
    end else begin
      run_q <= data_q[CHANNELS-1:0];
    end
  end

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_q <= 16'd1;
    end else begin
      hold_q <= data_q[15:0];
    end
  end

  always_ff @(posedge detect_clk or negedge rst_n) begin
    if (!rst_n) begin
      detect_q <= 12'hFFF;
    end else begin
      detect_q <= data_q[11:0];
    end
  end

  always_ff @(posedge loop_clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_q <= '0;
    end else begin
      loop_q <= {data_q[23:4], data_q[1:0]};
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      align_q  <= 1'b0;
    end else begin
      enable_q <= data_q[0];
      align_q  <= data_q[1];
    end
  end

  always_ff @(posedge timing_clk or negedge rst_n) begin
    if (!rst_n) begin
      timing_q <= 24'h00_0001;
    end else begin
      timing_q <= data_q[23:0];
    end
  end

  always_ff @(posedge enable_clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable_q <= '0;
    end else begin
      irq_enable_q <= data_q[4:0];
    end
  end

  assign lane_run                    = run_q;
  assign hold_threshold              = hold_q;
  assign detect_threshold            = detect_q;
  assign loop_config.carrier_enable  = loop_q[0];
  assign loop_config.code_enable     = loop_q[1];
  assign loop_config.carrier_k1      = loop_q[6:2];
  assign loop_config.carrier_k2      = loop_q[11:7];
  assign loop_config.code_k1         = loop_q[16:12];
  assign loop_config.code_k2         = loop_q[21:17];
  assign schedule_enable             = enable_q;
  assign schedule_align              = align_q;
  assign slot_length                 = timing_q[15:0];
  assign last_slot                   = timing_q[23:16];

  // --------------------------------------------------------------------------
  // Lane registers
  // --------------------------------------------------------------------------

  logic [31:0] carrier_value [CHANNELS];
  logic [31:0] code_value    [CHANNELS];
  logic [26:0] init_value    [CHANNELS];
  logic [15:0] epoch_value   [CHANNELS];

  for (genvar lane = 0; lane < CHANNELS; lane++) begin : g_lane

    logic        selected;
    logic        carrier_clk;
    logic [31:0] carrier_q;
    logic [31:0] code_q;
    logic [26:0] init_q;
    logic        code_clk;
    logic        init_clk;
    logic        epoch_clk;
    logic [15:0] epoch_q;

    assign selected = do_write & lane_space & (lane_index == 4'(lane));

    clock_gate u_carrier_gate (
      .clk         (command_clk),
      .enable      ((selected & (lane_offset == 4'd0)) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (carrier_clk)
    );

    clock_gate u_code_gate (
      .clk         (command_clk),
      .enable      ((selected & (lane_offset == 4'd1)) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (code_clk)
    );

    clock_gate u_init_gate (
      .clk         (command_clk),
      .enable      ((selected & (lane_offset == 4'd2)) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (init_clk)
    );

    clock_gate u_epoch_gate (
      .clk         (command_clk),
      .enable      ((selected & (lane_offset == 4'd3)) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (epoch_clk)
    );

    always_ff @(posedge carrier_clk or negedge rst_n) begin
      if (!rst_n) begin
        carrier_q <= '0;
      end else begin
        carrier_q <= data_q;
      end
    end

    always_ff @(posedge code_clk or negedge rst_n) begin
      if (!rst_n) begin
        code_q <= '0;
      end else begin
        code_q <= data_q;
      end
    end

    always_ff @(posedge init_clk or negedge rst_n) begin
      if (!rst_n) begin
        init_q <= '0;
      end else begin
        init_q <= data_q[26:0];
      end
    end

    always_ff @(posedge epoch_clk or negedge rst_n) begin
      if (!rst_n) begin
        epoch_q <= 16'd40920;
      end else begin
        epoch_q <= data_q[15:0];
      end
    end

    assign lane_config[lane].carrier_freq = carrier_q;
    assign lane_config[lane].code_freq    = code_q;
    assign lane_config[lane].seed         = init_q[9:0];
    assign lane_config[lane].halfchip     = init_q[20:10];
    assign lane_config[lane].pseudolite   = init_q[25:21];
    assign lane_config[lane].near         = init_q[26];

    assign carrier_value[lane] = carrier_q;
    assign code_value[lane]    = code_q;
    assign init_value[lane]    = init_q;
    assign epoch_value[lane]   = epoch_q;
    assign epoch_len[lane]     = epoch_q;

  end

  // --------------------------------------------------------------------------
  // Event counters
  // --------------------------------------------------------------------------

  // Events and clears are registered first and applied a cycle later, so
  // the 16-bit halves add from flops. The carry into the upper half is
  // found from the low nibble alone, because an increment is at most
  // CHANNELS + 1. The count read two cycles after the access therefore
  // holds exactly the events up to the access cycle, and a clear discards
  // the events of its own cycle.
  localparam int COUNTERS = 4;

  function automatic logic [EVENT_BITS-1:0] count_ones(input logic [CHANNELS:0] bits);
    logic [EVENT_BITS-1:0] total;
    total = '0;
    for (int index = 0; index <= CHANNELS; index++) begin
      total = total + EVENT_BITS'(bits[index]);
    end
    return total;
  endfunction

  logic [EVENT_BITS-1:0] events_now [COUNTERS];
  logic [EVENT_BITS-1:0] events_q   [COUNTERS];
  logic [COUNTERS-1:0]   clear_now;
  logic [COUNTERS-1:0]   clear_q;
  logic [31:0]           count_value [COUNTERS];
  logic                  events_clk;
  logic                  any_count;

  assign events_now[0] = EVENT_BITS'(dump_granted);
  assign events_now[1] = count_ones({1'b0, lane_overrun});
  assign events_now[2] = count_ones({writer_record_dropped, lane_record_dropped});
  assign events_now[3] = EVENT_BITS'(sample_dropped);

  assign clear_now[0] = do_write & (addr_q == ADDR_DUMPS_ACCEPTED);
  assign clear_now[1] = do_write & (addr_q == ADDR_OVERRUNS);
  assign clear_now[2] = do_write & (addr_q == ADDR_RECORDS_DROPPED);
  assign clear_now[3] = do_write & (addr_q == ADDR_SAMPLES_DROPPED);

  always_comb begin
    any_count = |{clear_now, clear_q};
    for (int k = 0; k < COUNTERS; k++) begin
      any_count = any_count | (events_now[k] != '0) | (events_q[k] != '0);
    end
  end

  clock_gate u_events_gate (
    .clk         (clk),
    .enable      ((any_count) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (events_clk)
  );

  always_ff @(posedge events_clk or negedge rst_n) begin
    if (!rst_n) begin
      events_q <= '{default: '0};
      clear_q  <= '0;
    end else begin
      events_q <= events_now;
      clear_q  <= clear_now;
    end
  end

  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter

    logic        counter_clk;
    logic [15:0] low;
    logic [15:0] high;
    logic [15:0] high_step;
    logic        wrap;

    // The upper step is formed beside the carry, not after it.
    assign wrap      = (&low[15:4]) & (({1'b0, low[3:0]} + 5'(events_q[k])) > 5'd15);
    assign high_step = high + 16'd1;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (((events_q[k] != '0) | clear_q[k]) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        low  <= '0;
        high <= '0;
      end else if (clear_q[k]) begin
        low  <= '0;
        high <= '0;
      end else begin
        low  <= low + 16'(events_q[k]);
        high <= wrap ? high_step : high;
      end
    end

    assign count_value[k] = {high, low};

  end

  logic [31:0] snapshot_q;
  logic        snapshot_clk;

  clock_gate u_snapshot_gate (
    .clk         (command_clk),
    .enable      ((do_read & (addr_q == ADDR_DUMPS_ACCEPTED)) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_q <= '0;
    end else begin
      snapshot_q <= timebase;
    end
  end

  // --------------------------------------------------------------------------
  // Interrupts
  // --------------------------------------------------------------------------

  logic [4:0] irq_status_q;
  logic [4:0] irq_events;
  logic [4:0] irq_clear;
  logic       status_clk;

  assign irq_events[IRQ_RECORD_DROPPED] = writer_record_dropped | (|lane_record_dropped);
  assign irq_events[IRQ_OVERRUN]        = |lane_overrun;
  assign irq_events[IRQ_TIME_PULSE]     = time_pulse;
  assign irq_events[IRQ_SWAP_DONE]      = swap_done;
  assign irq_events[IRQ_SAMPLE_DROPPED] = sample_dropped;

  assign irq_clear = (do_write & (addr_q == ADDR_IRQ_STATUS)) ? data_q[4:0] : 5'd0;

  clock_gate u_status_gate (
    .clk         (clk),
    .enable      (((|irq_events) | (|irq_clear)) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  // An event in the cycle of its clear keeps the bit set.
  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status_q <= '0;
    end else begin
      irq_status_q <= (irq_status_q & ~irq_clear) | irq_events;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_level <= 1'b0;
    end else begin
      irq_level <= |(irq_status_q & irq_enable_q);
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [31:0] lane_data;

  always_comb begin
    lane_data = '0;
    for (int lane = 0; lane < CHANNELS; lane++) begin
      if (lane_index == 4'(lane)) begin
        case (lane_offset)
          4'd0:    lane_data = carrier_value[lane];
          4'd1:    lane_data = code_value[lane];
          4'd2:    lane_data = 32'(init_value[lane]);
          4'd3:    lane_data = 32'(epoch_value[lane]);
          default: lane_data = '0;
        endcase
      end
    end
  end

  always_comb begin
    known     = 1'b1;
    read_data = '0;
    case (addr_q)
      ADDR_ID:               read_data = CHIP_ID + 32'(CHANNELS);
      ADDR_LANE_RUN:         read_data = 32'(run_q);
      ADDR_LANE_ACTIVE:      read_data = 32'(lane_active);
      ADDR_HOLD_THRESHOLD:   read_data = 32'(hold_q);
      ADDR_DETECT_THRESHOLD: read_data = 32'(detect_q);
      ADDR_LOOP_CTRL:        read_data = {8'd0, loop_q[21:2], 2'd0, loop_q[1:0]};
      ADDR_SCHED_CTRL:       read_data = {28'd0, schedule_bank, schedule_armed, align_q, enable_q};
      ADDR_SCHED_TIMING:     read_data = 32'(timing_q);
      ADDR_IRQ_STATUS:       read_data = 32'(irq_status_q);
      ADDR_IRQ_ENABLE:       read_data = 32'(irq_enable_q);
      ADDR_BIST_CTRL:        read_data = '0;
      ADDR_TIMEBASE:         read_data = timebase;
      ADDR_TP_STAMP:         read_data = tp_stamp;
      ADDR_DUMPS_ACCEPTED:   read_data = count_value[0];
      ADDR_OVERRUNS:         read_data = count_value[1];
      ADDR_RECORDS_DROPPED:  read_data = count_value[2];
      ADDR_SAMPLES_DROPPED:  read_data = count_value[3];
      ADDR_SNAPSHOT_TIME:    read_data = snapshot_q;
      ADDR_SAMPLE_COUNT:     read_data = sample_count;
      default: begin
        known     = lane_exists | schedule_space;
        read_data = lane_data;
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Schedule memory access
  // --------------------------------------------------------------------------

  assign host_enable = (state == EXECUTE) & schedule_space & ~schedule_armed;
  assign host_write  = write_q;
  assign host_addr   = addr_q[7:0];
  assign host_wdata  = data_q;

  // --------------------------------------------------------------------------
  // Execution
  // --------------------------------------------------------------------------

  always_ff @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:     if (start) state <= EXECUTE;
        EXECUTE:  state <= WAIT;
        WAIT:     state <= RESPOND;
        RESPOND:  state <= COMMIT;
        default:  state <= IDLE;
      endcase
    end
  end

  // The BIST start lands in the commit cycle, together with the acknowledge,
  // so a write that starts the BIST is still answered.
  assign schedule_arm = do_write & (addr_q == ADDR_SCHED_CTRL) & data_q[2];
  assign bist_start   = (state == COMMIT) & write_q & (addr_q == ADDR_BIST_CTRL) & data_q[0];

  // --------------------------------------------------------------------------
  // Response and acknowledge
  // --------------------------------------------------------------------------

  // Neither has a reset, because the ring samples them. The response is
  // loaded one cycle before the acknowledge toggles, so a core reset that
  // cuts into the access stops the toggle rather than corrupting the data.
  // Data is read two cycles after the access, when a counter holds the
  // events up to the access cycle, whose timebase a DUMPS_ACCEPTED read
  // copies into SNAPSHOT_TIME.
  clock_gate u_result_gate (
    .clk         (clk),
    .enable      ((state == EXECUTE) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      ((state == RESPOND) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge result_clk) begin
    if (!known) begin
      response_status <= STATUS_BAD_ADDR;
    end else if (schedule_refused) begin
      response_status <= STATUS_BUSY;
    end else begin
      response_status <= STATUS_OK;
    end
  end

  always_ff @(posedge response_clk) begin
    if ((response_status != STATUS_OK) | write_q) begin
      response_data <= '0;
    end else if (schedule_space) begin
      response_data <= host_rdata;
    end else begin
      response_data <= read_data;
    end
  end

  // With the ring in reset an idle core follows the request, so a command
  // that has not started is dropped whole.
  always_ff @(posedge command_clk) begin
    if ((state == IDLE) & ~ring_seen) begin
      command_ack <= request_seen;
    end else if (state == COMMIT) begin
      command_ack <= ~command_ack;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

endmodule
