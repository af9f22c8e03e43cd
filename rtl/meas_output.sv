// ============================================================================
// meas_output.sv : record byte stream and forwarded meas_clk
// ============================================================================

module meas_output (
  input  logic          clk,
  input  logic          free_clk,
  input  logic          rst_n,
  input  logic          test_enable,

  input  logic          word_available,
  output logic          word_request,
  input  logic [63:0]   word_data,

  output logic          meas_clk,
  output logic          meas_valid,
  output logic [7:0]    meas_data,
  output logic          busy
);

  // --------------------------------------------------------------------------
  // Clock divider
  // --------------------------------------------------------------------------
  // The divider runs on the free clock so that meas_clk never stops while the
  // measurement path is gated. Its bit 2 drives the pin directly.
  logic [2:0] divider;
  logic launch;

  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n)
      divider <= '0;
    else
      divider <= divider + 3'd1;
  end

  assign meas_clk = divider[2];

  // meas_clk falls at the edge that takes the divider from 7 to 0
  assign launch = divider == 3'd7;

  // --------------------------------------------------------------------------
  // Word fetch
  // --------------------------------------------------------------------------
  logic loading;
  logic word_full;
  logic [2:0] byte_index;
  logic [63:0] word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_request <= 1'b0;
      loading <= 1'b0;
    end else begin
      word_request <= !word_full && !word_request && !loading && word_available;
      loading <= word_request;
    end
  end

  logic word_clk;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      ((loading) | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= word_data;
  end

  // --------------------------------------------------------------------------
  // Byte launch
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_full <= 1'b0;
      byte_index <= '0;
      meas_valid <= 1'b0;
      meas_data <= '0;
    end else begin
      if (loading) begin
        word_full <= 1'b1;
        byte_index <= '0;
      end else if (launch && word_full) begin
        byte_index <= byte_index + 3'd1;
        if (byte_index == 3'd7)
          word_full <= 1'b0;
      end
      if (launch) begin
        meas_valid <= word_full;
        if (word_full)
          meas_data <= word[8 * (7 - byte_index) +: 8];
      end
    end
  end

  assign busy = word_available | word_request | loading | word_full | meas_valid;

  // The outputs are timed to meas_clk with a multicycle of four core cycles,
  // which holds only while they change at the edge that lowers meas_clk.
  launch_only: assert property (
    @(posedge free_clk) disable iff (!rst_n)
    !$past(launch) |-> ($stable(meas_valid) && $stable(meas_data))
  );

endmodule
