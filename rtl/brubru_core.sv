// ============================================================================
// brubru_core.sv : core integration of every unit and memory
// ============================================================================

module brubru_core
  import brubru_pkg::*;
#(
  parameter int CHANNELS = 6
) (
  input  logic       core_clk,
  input  logic       rst_n,
  input  logic       smp_clk,
  input  logic       smp_rst_n,
  input  logic [3:0] smp_i,
  input  logic [3:0] smp_q,
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       ring_frame,
  input  logic       ring_sdi,
  output logic       ring_sdo,
  output logic       irq,
  input  logic       tp_in,
  output logic       meas_clk,
  output logic       meas_valid,
  output logic [7:0] meas_data,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out,
  input  logic       bist_en,
  output logic       bist_done,
  output logic       bist_fail
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic sample_clk;
  logic register_clk;
  logic core_rst_n;
  logic sample_rst_n;
  logic register_rst_n;
  logic unit_rst_n;
  logic bist_hold;

  // In test mode the sample and ring domains run on the core clock pad.
  clock_mux u_smp_clock_mux (
    .clk_functional (smp_clk),
    .clk_test       (core_clk),
    .select         (test_mode),
    .clk            (sample_clk)
  );

  clock_mux u_ring_clock_mux (
    .clk_functional (ring_clk),
    .clk_test       (core_clk),
    .select         (test_mode),
    .clk            (register_clk)
  );

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_smp_reset (
    .clk       (sample_clk),
    .rst_n_in  (smp_rst_n),
    .test_mode (test_mode),
    .rst_n_out (sample_rst_n)
  );

  reset_sync u_ring_reset (
    .clk       (register_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (register_rst_n)
  );

  // The BIST hold joins the core reset of every unit but the BIST and the
  // ring port. It is masked in test mode, where its flop is on a chain.
  assign unit_rst_n = core_rst_n & (test_mode | ~bist_hold);

  // The scan chains are stitched after synthesis.
  assign scan_out = '0;

  // ==========================================================================
  // Sample path
  // ==========================================================================

  logic                          fifo_valid;
  logic signed [SAMPLE_BITS-1:0] fifo_i;
  logic signed [SAMPLE_BITS-1:0] fifo_q;
  logic                          sample_dropped;
  logic                          detected_valid;
  logic signed [SAMPLE_BITS-1:0] detected_i;
  logic signed [SAMPLE_BITS-1:0] detected_q;
  logic                          detected_flag;
  logic [WINDOW_BITS-1:0]        window;
  sample_t                       sample;
  logic [23:0]                   sample_index;
  logic [11:0]                   detect_threshold;
  logic [CHANNELS-1:0]           lane_active;

  smp_fifo u_smp_fifo (
    .smp_clk        (sample_clk),
    .smp_reset_n    (sample_rst_n),
    .smp_i          (smp_i),
    .smp_q          (smp_q),
    .clk            (core_clk),
    .core_reset_n   (unit_rst_n),
    .scan_en        (scan_en),
    .sample_valid   (fifo_valid),
    .sample_i       (fifo_i),
    .sample_q       (fifo_q),
    .sample_dropped (sample_dropped)
  );

  pulse_detector u_pulse_detector (
    .clk            (core_clk),
    .rst_n          (unit_rst_n),
    .scan_en        (scan_en),
    .threshold      (detect_threshold),
    .sample_valid   (fifo_valid),
    .sample_i       (fifo_i),
    .sample_q       (fifo_q),
    .detected_valid (detected_valid),
    .detected_i     (detected_i),
    .detected_q     (detected_q),
    .detected_flag  (detected_flag)
  );

  sample_broadcast u_sample_broadcast (
    .clk          (core_clk),
    .rst_n        (unit_rst_n),
    .scan_en      (scan_en),
    .enable       (|lane_active),
    .sample_valid (detected_valid),
    .sample_i     (detected_i),
    .sample_q     (detected_q),
    .sample_flag  (detected_flag),
    .window       (window),
    .sample       (sample),
    .sample_count (sample_index)
  );

  // ==========================================================================
  // Schedule
  // ==========================================================================

  logic        schedule_enable;
  logic        schedule_align;
  logic        schedule_arm;
  logic [15:0] slot_length;
  logic [7:0]  last_slot;
  logic        schedule_armed;
  logic        schedule_bank;
  logic        swap_done;
  logic        host_enable;
  logic        host_write;
  logic [7:0]  host_addr;
  logic [31:0] host_wdata;
  logic [31:0] host_rdata;
  logic        time_pulse;
  logic        sched_enable [2];
  logic        sched_write  [2];
  logic [7:0]  sched_addr   [2];
  logic [31:0] sched_wdata  [2];
  logic [31:0] sched_rdata  [2];

  schedule_sequencer u_schedule (
    .clk         (core_clk),
    .rst_n       (unit_rst_n),
    .scan_en     (scan_en),
    .strobe      (detected_valid),
    .window      (window),
    .time_pulse  (time_pulse),
    .enable      (schedule_enable),
    .align       (schedule_align),
    .arm         (schedule_arm),
    .slot_length (slot_length),
    .last_slot   (last_slot),
    .armed       (schedule_armed),
    .active_bank (schedule_bank),
    .swap_done   (swap_done),
    .host_enable (host_enable),
    .host_write  (host_write),
    .host_addr   (host_addr),
    .host_wdata  (host_wdata),
    .host_rdata  (host_rdata),
    .bank_enable (sched_enable),
    .bank_write  (sched_write),
    .bank_addr   (sched_addr),
    .bank_wdata  (sched_wdata),
    .bank_rdata  (sched_rdata)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  lane_config_t                 lane_config [CHANNELS];
  logic [CHANNELS-1:0]          lane_run;
  logic [COUNT_BITS-1:0]        epoch_len [CHANNELS];
  logic [TIME_BITS-1:0]         timebase;
  logic [CHANNELS-1:0]          dump_request;
  dump_t [CHANNELS-1:0]         dumps;
  logic [CHANNELS-1:0]          dump_grant;
  logic [CHANNELS-1:0]          record_request;
  lane_record_t [CHANNELS-1:0]  records;
  logic [CHANNELS-1:0]          record_taken;
  logic [CHANNELS-1:0]          record_dropped;
  logic [CHANNELS-1:0]          lane_overrun;
  logic [CHANNELS-1:0]          lane_start;
  reload_t                      reload;

  for (genvar n = 0; n < CHANNELS; n++) begin : gen_lane
    lane #(
      .INDEX (n)
    ) u_lane (
      .clk            (core_clk),
      .rst_n          (unit_rst_n),
      .scan_en        (scan_en),
      .sample         (sample),
      .lane_config    (lane_config[n]),
      .run            (lane_run[n]),
      .epoch_len      (epoch_len[n]),
      .timebase       (timebase),
      .sample_count   (sample_index),
      .dump_request   (dump_request[n]),
      .dump           (dumps[n]),
      .dump_grant     (dump_grant[n]),
      .record_request (record_request[n]),
      .record         (records[n]),
      .record_taken   (record_taken[n]),
      .record_dropped (record_dropped[n]),
      .overrun        (lane_overrun[n]),
      .start          (lane_start[n]),
      .reload         (reload),
      .active         (lane_active[n])
    );
  end

  // ==========================================================================
  // Loop engine
  // ==========================================================================

  logic                  engine_clk;
  logic                  arbiter_busy;
  logic                  engine_busy;
  logic                  engine_valid;
  logic [LANE_BITS-1:0]  engine_lane;
  dump_t                 engine_dump;
  logic [15:0]           engine_stamp;
  logic                  dump_granted;
  logic [COUNT_BITS-1:0] hold_threshold;
  loop_config_t          loop_config;
  logic                  state_read_enable;
  logic [7:0]            state_read_address;
  logic [31:0]           carrier_state_read;
  logic [31:0]           code_state_read;
  logic                  state_write_enable;
  logic [7:0]            state_write_address;
  logic [31:0]           carrier_state_write;
  logic [31:0]           code_state_write;
  completion_t           completion;

  clock_gate u_engine_gate (
    .clk         (core_clk),
    .enable      ((arbiter_busy | engine_busy) | ~unit_rst_n),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  dump_arbiter #(
    .CHANNELS (CHANNELS)
  ) u_dump_arbiter (
    .clk          (engine_clk),
    .rst_n        (unit_rst_n),
    .dump_request (dump_request),
    .dumps        (dumps),
    .dump_grant   (dump_grant),
    .timebase     (timebase[15:0]),
    .engine_valid (engine_valid),
    .engine_lane  (engine_lane),
    .engine_dump  (engine_dump),
    .engine_stamp (engine_stamp),
    .grant_count  (dump_granted),
    .busy         (arbiter_busy)
  );

  loop_engine #(
    .CHANNELS (CHANNELS)
  ) u_loop_engine (
    .clk                 (engine_clk),
    .rst_n               (unit_rst_n),
    .dump_valid          (engine_valid),
    .dump_lane           (engine_lane),
    .dump                (engine_dump),
    .grant_stamp         (engine_stamp),
    .hold_threshold      (hold_threshold),
    .loop_config         (loop_config),
    .lane_start          (lane_start),
    .state_read_enable   (state_read_enable),
    .state_read_address  (state_read_address),
    .carrier_state_read  (carrier_state_read),
    .code_state_read     (code_state_read),
    .state_write_enable  (state_write_enable),
    .state_write_address (state_write_address),
    .carrier_state_write (carrier_state_write),
    .code_state_write    (code_state_write),
    .reload              (reload),
    .completion          (completion),
    .busy                (engine_busy)
  );

  // ==========================================================================
  // Measurement path
  // ==========================================================================

  logic        meas_path_clk;
  logic        fifo_busy;
  logic        output_busy;
  logic        record_lost;
  logic        meas_write;
  logic [7:0]  meas_address;
  logic        meas_enable [2];
  logic [63:0] meas_wdata  [2];
  logic [63:0] meas_rdata  [2];
  logic        word_available;
  logic        word_request;
  logic [63:0] word_data;

  clock_gate u_meas_gate (
    .clk         (core_clk),
    .enable      ((fifo_busy | output_busy) | ~unit_rst_n),
    .test_enable (scan_en),
    .gated_clk   (meas_path_clk)
  );

  meas_fifo #(
    .CHANNELS (CHANNELS)
  ) u_meas_fifo (
    .clk              (meas_path_clk),
    .rst_n            (unit_rst_n),
    .test_enable      (scan_en),
    .record_request   (record_request),
    .records          (records),
    .dumps            (dumps),
    .record_dropped   (record_dropped),
    .record_taken     (record_taken),
    .completion       (completion),
    .timebase         (timebase[15:0]),
    .record_lost      (record_lost),
    .bank_write       (meas_write),
    .bank_address     (meas_address),
    .bank0_enable     (meas_enable[0]),
    .bank1_enable     (meas_enable[1]),
    .bank0_write_data (meas_wdata[0]),
    .bank1_write_data (meas_wdata[1]),
    .bank0_read_data  (meas_rdata[0]),
    .bank1_read_data  (meas_rdata[1]),
    .word_available   (word_available),
    .word_request     (word_request),
    .word_data        (word_data),
    .busy             (fifo_busy)
  );

  meas_output u_meas_output (
    .clk            (meas_path_clk),
    .free_clk       (core_clk),
    .rst_n          (unit_rst_n),
    .test_enable    (scan_en),
    .word_available (word_available),
    .word_request   (word_request),
    .word_data      (word_data),
    .meas_clk       (meas_clk),
    .meas_valid     (meas_valid),
    .meas_data      (meas_data),
    .busy           (output_busy)
  );

  // ==========================================================================
  // Ring port and registers
  // ==========================================================================

  logic                 core_ready;
  logic                 irq_level;
  logic                 command_request;
  logic                 command_write;
  logic [ADDR_BITS-1:0] command_addr;
  logic [31:0]          command_data;
  logic                 command_ack;
  logic [1:0]           response_status;
  logic [31:0]          response_data;
  logic [TIME_BITS-1:0] tp_stamp;
  logic [31:0]          sample_count;
  logic                 bist_start;

  ring_port u_ring_port (
    .ring_clk        (register_clk),
    .ring_rst_n      (register_rst_n),
    .ring_frame      (ring_frame),
    .ring_sdi        (ring_sdi),
    .ring_sdo        (ring_sdo),
    .irq             (irq),
    .core_ready      (core_ready),
    .irq_level       (irq_level),
    .command_request (command_request),
    .command_write   (command_write),
    .command_addr    (command_addr),
    .command_data    (command_data),
    .command_ack     (command_ack),
    .response_status (response_status),
    .response_data   (response_data)
  );

  reg_file #(
    .CHANNELS (CHANNELS)
  ) u_reg_file (
    .clk                   (core_clk),
    .rst_n                 (unit_rst_n),
    .scan_en               (scan_en),
    .ring_ready            (register_rst_n),
    .command_request       (command_request),
    .command_write         (command_write),
    .command_addr          (command_addr),
    .command_data          (command_data),
    .command_ack           (command_ack),
    .response_status       (response_status),
    .response_data         (response_data),
    .core_ready            (core_ready),
    .irq_level             (irq_level),
    .lane_config           (lane_config),
    .lane_run              (lane_run),
    .lane_active           (lane_active),
    .epoch_len             (epoch_len),
    .hold_threshold        (hold_threshold),
    .loop_config           (loop_config),
    .detect_threshold      (detect_threshold),
    .schedule_enable       (schedule_enable),
    .schedule_align        (schedule_align),
    .schedule_arm          (schedule_arm),
    .slot_length           (slot_length),
    .last_slot             (last_slot),
    .schedule_armed        (schedule_armed),
    .schedule_bank         (schedule_bank),
    .host_enable           (host_enable),
    .host_write            (host_write),
    .host_addr             (host_addr),
    .host_wdata            (host_wdata),
    .host_rdata            (host_rdata),
    .dump_granted          (dump_granted),
    .lane_overrun          (lane_overrun),
    .lane_record_dropped   (record_dropped),
    .writer_record_dropped (record_lost),
    .sample_dropped        (sample_dropped),
    .time_pulse            (time_pulse),
    .swap_done             (swap_done),
    .timebase              (timebase),
    .tp_stamp              (tp_stamp),
    .sample_count          (sample_count),
    .bist_start            (bist_start)
  );

  timebase u_timebase (
    .clk           (core_clk),
    .rst_n         (unit_rst_n),
    .scan_en       (scan_en),
    .tp_in         (tp_in),
    .sample_strobe (detected_valid),
    .cycle_count   (timebase),
    .tp_stamp      (tp_stamp),
    .time_pulse    (time_pulse),
    .sample_count  (sample_count)
  );

  // ==========================================================================
  // Memories and BIST
  // ==========================================================================

  logic        bist_active;
  logic        bist_a_enable;
  logic        bist_b_enable;
  logic        bist_write;
  logic [7:0]  bist_addr;
  logic        bist_value;
  logic [31:0] loop_a_rdata [2];
  logic [31:0] loop_b_rdata [2];

  mem_bist u_mem_bist (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .bist_en       (bist_en),
    .start         (bist_start),
    .bist_hold     (bist_hold),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .bist_active   (bist_active),
    .port_a_enable (bist_a_enable),
    .port_b_enable (bist_b_enable),
    .write         (bist_write),
    .addr          (bist_addr),
    .value         (bist_value),
    .sched_rdata   (sched_rdata),
    .loop_a_rdata  (loop_a_rdata),
    .loop_b_rdata  (loop_b_rdata),
    .meas_rdata    (meas_rdata)
  );

  assign carrier_state_read = loop_a_rdata[0];
  assign code_state_read    = loop_a_rdata[1];

  sram_1p_256x32 u_sched_bank0 (
    .clk           (core_clk),
    .a_enable      (sched_enable[0]),
    .a_write       (sched_write[0]),
    .a_addr        (sched_addr[0]),
    .a_wdata       (sched_wdata[0]),
    .a_rdata       (sched_rdata[0]),
    .bist_active   (bist_active),
    .bist_a_enable (bist_a_enable),
    .bist_a_write  (bist_write),
    .bist_a_addr   (bist_addr),
    .bist_a_wdata  ({32{bist_value}})
  );

  sram_1p_256x32 u_sched_bank1 (
    .clk           (core_clk),
    .a_enable      (sched_enable[1]),
    .a_write       (sched_write[1]),
    .a_addr        (sched_addr[1]),
    .a_wdata       (sched_wdata[1]),
    .a_rdata       (sched_rdata[1]),
    .bist_active   (bist_active),
    .bist_a_enable (bist_a_enable),
    .bist_a_write  (bist_write),
    .bist_a_addr   (bist_addr),
    .bist_a_wdata  ({32{bist_value}})
  );

  // Loop state is read on port A and written on port B.
  sram_2p_256x32 u_loop_state0 (
    .clk           (core_clk),
    .a_enable      (state_read_enable),
    .a_write       (1'b0),
    .a_addr        (state_read_address),
    .a_wdata       ('0),
    .a_rdata       (loop_a_rdata[0]),
    .b_enable      (state_write_enable),
    .b_write       (1'b1),
    .b_addr        (state_write_address),
    .b_wdata       (carrier_state_write),
    .b_rdata       (loop_b_rdata[0]),
    .bist_active   (bist_active),
    .bist_a_enable (bist_a_enable),
    .bist_a_write  (bist_write),
    .bist_a_addr   (bist_addr),
    .bist_a_wdata  ({32{bist_value}}),
    .bist_b_enable (bist_b_enable),
    .bist_b_write  (bist_write),
    .bist_b_addr   (bist_addr),
    .bist_b_wdata  ({32{bist_value}})
  );

  sram_2p_256x32 u_loop_state1 (
    .clk           (core_clk),
    .a_enable      (state_read_enable),
    .a_write       (1'b0),
    .a_addr        (state_read_address),
    .a_wdata       ('0),
    .a_rdata       (loop_a_rdata[1]),
    .b_enable      (state_write_enable),
    .b_write       (1'b1),
    .b_addr        (state_write_address),
    .b_wdata       (code_state_write),
    .b_rdata       (loop_b_rdata[1]),
    .bist_active   (bist_active),
    .bist_a_enable (bist_a_enable),
    .bist_a_write  (bist_write),
    .bist_a_addr   (bist_addr),
    .bist_a_wdata  ({32{bist_value}}),
    .bist_b_enable (bist_b_enable),
    .bist_b_write  (bist_write),
    .bist_b_addr   (bist_addr),
    .bist_b_wdata  ({32{bist_value}})
  );

  sram_1p_256x64 u_meas_bank0 (
    .clk           (core_clk),
    .a_enable      (meas_enable[0]),
    .a_write       (meas_write),
    .a_addr        (meas_address),
    .a_wdata       (meas_wdata[0]),
    .a_rdata       (meas_rdata[0]),
    .bist_active   (bist_active),
    .bist_a_enable (bist_a_enable),
    .bist_a_write  (bist_write),
    .bist_a_addr   (bist_addr),
    .bist_a_wdata  ({64{bist_value}})
  );

  sram_1p_256x64 u_meas_bank1 (
    .clk           (core_clk),
    .a_enable      (meas_enable[1]),
    .a_write       (meas_write),
    .a_addr        (meas_address),
    .a_wdata       (meas_wdata[1]),
    .a_rdata       (meas_rdata[1]),
    .bist_active   (bist_active),
    .bist_a_enable (bist_a_enable),
    .bist_a_write  (bist_write),
    .bist_a_addr   (bist_addr),
    .bist_a_wdata  ({64{bist_value}})
  );

endmodule
