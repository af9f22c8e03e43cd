// ============================================================================
// meas_fifo.sv : record assembly and measurement FIFO control
// ============================================================================

module meas_fifo
  import brubru_pkg::*;
#(
  parameter int CHANNELS = 8
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_enable,

  input  logic [CHANNELS-1:0]           record_request,
  input  lane_record_t [CHANNELS-1:0]   records,
  input  dump_t [CHANNELS-1:0]          dumps,
  input  logic [CHANNELS-1:0]           record_dropped,
  output logic [CHANNELS-1:0]           record_taken,
  input  completion_t                   completion,
  input  logic [15:0]                   timebase,
  output logic                          record_lost,

  output logic                          bank_write,
  output logic [7:0]                    bank_address,
  output logic                          bank0_enable,
  output logic                          bank1_enable,
  output logic [63:0]                   bank0_write_data,
  output logic [63:0]                   bank1_write_data,
  input  logic [63:0]                   bank0_read_data,
  input  logic [63:0]                   bank1_read_data,

  output logic                          word_available,
  input  logic                          word_request,
  output logic [63:0]                   word_data,
  output logic                          busy
);

  localparam int RECORDS = 85;
  localparam logic [7:0] LAST_ADDRESS = 8'd254;

  // --------------------------------------------------------------------------
  // Types
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [TAG_BITS-1:0]          tag;
    logic                         hold;
    logic                         seeded;
    logic [15:0]                  grant_stamp;
    logic [15:0]                  load_stamp;
    logic [31:0]                  carrier_freq;
    logic [15:0]                  code_freq;
  } held_completion_t;

  typedef struct packed {
    logic [LANE_BITS-1:0]         lane;
    logic                         hold;
    logic                         seeded;
    logic                         overrun;
    logic [15:0]                  count;
    logic [31:0]                  epoch_stamp;
    logic [15:0]                  grant_stamp;
    logic [15:0]                  load_stamp;
    logic [23:0]                  sample_stamp;
    logic [23:0]                  carrier_phase;
    logic [23:0]                  code_phase;
    logic [10:0]                  halfchip;
    logic [23:0]                  prompt_i;
    logic [23:0]                  prompt_q;
    logic [23:0]                  early_i;
    logic [23:0]                  early_q;
    logic [23:0]                  late_i;
    logic [23:0]                  late_q;
    logic [31:0]                  carrier_freq;
    logic [15:0]                  code_freq;
  } staged_record_t;

  // --------------------------------------------------------------------------
  // Completions held per lane
  // --------------------------------------------------------------------------
  held_completion_t [CHANNELS-1:0] held;
  logic [CHANNELS-1:0] held_valid;
  logic [CHANNELS-1:0] arrival;
  logic [CHANNELS-1:0] ready;
  logic [CHANNELS-1:0] oldest;
  logic take;
  logic full;

  // A completion is kept only for the record that its lane still shows
  always_comb begin
    for (int n = 0; n < CHANNELS; n++)
      arrival[n] = completion.valid
                && completion.lane == LANE_BITS'(n)
                && record_request[n]
                && records[n].tag == completion.tag;
  end

  // A drop clears the held completion, so that it cannot match a later
  // record whose tag has come round to the same value
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      held_valid <= '0;
    else
      held_valid <= arrival | (held_valid & ~record_dropped & ~record_taken);
  end

  // One clock gate per lane, since the library has no enable flip-flop
  for (genvar n = 0; n < CHANNELS; n++) begin : lane_store
    logic held_clk;
    held_completion_t stored;

    clock_gate u_held_gate (
      .clk         (clk),
      .enable      ((arrival[n]) | ~rst_n),
      .test_enable (test_enable),
      .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk) begin
      stored.tag <= completion.tag;
      stored.hold <= completion.hold;
      stored.seeded <= completion.seeded;
      stored.grant_stamp <= completion.grant_stamp;
      stored.load_stamp <= timebase;
      stored.carrier_freq <= completion.carrier_freq;
      stored.code_freq <= completion.code_freq[31:16];
    end

    assign held[n] = stored;
  end

  // --------------------------------------------------------------------------
  // Completion order
  // --------------------------------------------------------------------------
  // One bit per pair of lanes i < j, set when lane i's completion came first
  localparam int LANE_PAIRS = CHANNELS * (CHANNELS - 1) / 2;

  function automatic int pair_index(int i, int j);
    return i * CHANNELS - i * (i + 1) / 2 + j - i - 1;
  endfunction

  logic [LANE_PAIRS-1:0] arrived_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrived_first <= '0;
    end else begin
      for (int i = 0; i < CHANNELS; i++) begin
        for (int j = i + 1; j < CHANNELS; j++) begin
          if (arrival[j])
            arrived_first[pair_index(i, j)] <= 1'b1;
          else if (arrival[i])
            arrived_first[pair_index(i, j)] <= 1'b0;
        end
      end
    end
  end

  // The lane reports a drop one cycle after its new record shows, and the
  // tag check keeps that cycle from pairing the new record with the old
  // completion
  always_comb begin
    for (int n = 0; n < CHANNELS; n++)
      ready[n] = record_request[n] && held_valid[n] && held[n].tag == records[n].tag;
  end

  always_comb begin
    for (int i = 0; i < CHANNELS; i++) begin
      oldest[i] = ready[i];
      for (int j = 0; j < CHANNELS; j++) begin
        if (j < i && ready[j] && arrived_first[pair_index(j, i)])
          oldest[i] = 1'b0;
        if (j > i && ready[j] && !arrived_first[pair_index(i, j)])
          oldest[i] = 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Take into staging
  // --------------------------------------------------------------------------
  staged_record_t chosen;
  staged_record_t staged;
  logic staging_busy;
  logic [1:0] pair;
  logic write_now;
  logic staging_free;
  logic [6:0] occupied;
  logic [6:0] complete;
  logic [7:0] write_address;
  logic [7:0] read_address;
  logic [2:0] read_word;
  logic read_bank;

  function automatic staged_record_t record_of(int n);
    staged_record_t result;
    result.lane = LANE_BITS'(n);
    result.hold = held[n].hold;
    result.seeded = held[n].seeded;
    result.overrun = records[n].overrun;
    result.count = dumps[n].count;
    result.epoch_stamp = records[n].epoch_stamp;
    result.grant_stamp = held[n].grant_stamp;
    result.load_stamp = held[n].load_stamp;
    result.sample_stamp = records[n].sample_stamp;
    result.carrier_phase = records[n].carrier_phase;
    result.code_phase = records[n].code_phase;
    result.halfchip = records[n].halfchip;
    result.prompt_i = dumps[n].prompt_i;
    result.prompt_q = dumps[n].prompt_q;
    result.early_i = dumps[n].early_i;
    result.early_q = dumps[n].early_q;
    result.late_i = dumps[n].late_i;
    result.late_q = dumps[n].late_q;
    result.carrier_freq = held[n].carrier_freq;
    result.code_freq = held[n].code_freq;
    return result;
  endfunction

  // The count and accumulators come from the lane's dump registers, which
  // hold until the lane's next epoch ends and so outlive the waiting record
  always_comb begin
    chosen = '0;
    for (int n = 0; n < CHANNELS; n++)
      if (oldest[n])
        chosen = chosen | record_of(n);
  end

  // Reads go first, so a pair write waits while the output reads a word
  assign write_now = staging_busy && !word_request;
  assign staging_free = !staging_busy || (write_now && pair == 2'd2);
  assign full = occupied == 7'(RECORDS);
  assign take = (|ready) && staging_free;
  assign record_taken = take ? oldest : '0;
  assign record_lost = take && full;

  logic staged_clk;

  clock_gate u_staged_gate (
    .clk         (clk),
    .enable      ((take && !full) | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    staged <= chosen;
  end

  // --------------------------------------------------------------------------
  // Pair writes
  // --------------------------------------------------------------------------
  logic [5:0][63:0] words;

  always_comb begin
    words[0] = {4'hA, staged.lane, staged.hold, staged.seeded, staged.overrun, 5'd0,
                staged.count, staged.epoch_stamp};
    words[1] = {staged.grant_stamp, staged.load_stamp, staged.sample_stamp, 8'd0};
    words[2] = {staged.carrier_phase, staged.code_phase, staged.halfchip, 5'd0};
    words[3] = {staged.prompt_i, staged.prompt_q, staged.early_i[23:8]};
    words[4] = {staged.early_i[7:0], staged.early_q, staged.late_i, staged.late_q[23:16]};
    words[5] = {staged.late_q[15:0], staged.carrier_freq, staged.code_freq};
  end

  // Bank 0 holds the even word of each pair, bank 1 the odd word
  always_comb begin
    case (pair)
      2'd0: begin
        bank0_write_data = words[0];
        bank1_write_data = words[1];
      end
      2'd1: begin
        bank0_write_data = words[2];
        bank1_write_data = words[3];
      end
      default: begin
        bank0_write_data = words[4];
        bank1_write_data = words[5];
      end
    endcase
  end

  assign bank_write = write_now;
  assign bank_address = word_request ? read_address : write_address;
  assign bank0_enable = write_now || (word_request && !read_word[0]);
  assign bank1_enable = write_now || (word_request && read_word[0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staging_busy <= 1'b0;
      pair <= '0;
      write_address <= '0;
    end else begin
      if (take && !full)
        staging_busy <= 1'b1;
      else if (write_now && pair == 2'd2)
        staging_busy <= 1'b0;
      if (write_now) begin
        pair <= (pair == 2'd2) ? 2'd0 : pair + 2'd1;
        write_address <= (write_address == LAST_ADDRESS) ? 8'd0 : write_address + 8'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Word reads
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word <= '0;
      read_address <= '0;
      read_bank <= 1'b0;
    end else if (word_request) begin
      read_word <= (read_word == 3'd5) ? 3'd0 : read_word + 3'd1;
      read_bank <= read_word[0];
      if (read_word[0])
        read_address <= (read_address == LAST_ADDRESS) ? 8'd0 : read_address + 8'd1;
    end
  end

  assign word_data = read_bank ? bank1_read_data : bank0_read_data;

  // --------------------------------------------------------------------------
  // Occupancy
  // --------------------------------------------------------------------------
  // occupied counts records from their take to the read of their last word;
  // complete counts written records whose first word is not yet read
  logic record_stored;
  logic record_started;
  logic record_freed;

  assign record_stored = write_now && pair == 2'd2;
  assign record_started = word_request && read_word == 3'd0;
  assign record_freed = word_request && read_word == 3'd5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupied <= '0;
      complete <= '0;
    end else begin
      occupied <= occupied + 7'(take && !full) - 7'(record_freed);
      complete <= complete + 7'(record_stored) - 7'(record_started);
    end
  end

  assign word_available = (read_word != 3'd0) || (complete != 7'd0);
  assign busy = completion.valid | (|held_valid) | staging_busy | (occupied != 7'd0);

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  request_when_available : assert property (@(posedge clk) disable iff (!rst_n)
    word_request |-> word_available);

  for (genvar n = 0; n < CHANNELS; n++) begin : lane_checks
    taken_dump_matches : assert property (@(posedge clk) disable iff (!rst_n)
      record_taken[n] |-> dumps[n].tag == records[n].tag);
  end

endmodule
