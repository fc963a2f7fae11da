// PHY stimulus of one lane

`timescale 1ns/1ps

module frx_tb_phy (
  input  int          lane,
  input  logic        rxclk,
  output logic [31:0] data,
  output logic [3:0]  k
);
  import frx_tb_pkg::*;

  typedef enum int { WAIT_START, FRAMING, WAIT_RESYNC } phase_t;

  phase_t     phase       = WAIT_START;
  int         idle_count  = 0;
  int         word_index  = 0;
  int         frame       = 0;
  int         resync_frame = 0;
  bit [31:0]  line_data   = IDLE_WORD;
  bit [3:0]   line_k      = 4'b0001;
  bit [31:0]  last_data   = IDLE_WORD;
  bit [3:0]   last_k      = 4'b0001;
  longint     words_sent  = 0;

  initial begin
    data = IDLE_WORD;
    k    = 4'b0001;
  end

  // Pick the line word of one slot position
  function automatic void slot_word(int frame_number, int position,
                                    output bit [31:0] word, output bit [3:0] flags);
    int   slot   = position / SLOT_WORDS;
    int   offset = position % SLOT_WORDS;
    int   key    = frame_number * SLOTS + slot;
    slot_t entry;
    word  = IDLE_WORD;
    flags = 4'b0001;
    if (lane_plan[lane].exists(key)) begin
      entry = lane_plan[lane][key];
      if (entry.has_cell) begin
        word  = entry.data[32*offset +: 32];
        flags = 4'b0000;
        if (entry.fault == FAULT_KFLAG && offset == 9) flags = 4'b0100;
      end
    end
  endfunction

  always @(posedge rxclk) begin
    bit [31:0] word;
    bit [3:0]  flags;
    word  = IDLE_WORD;
    flags = 4'b0001;

    // Leave the frame at once when asked to realign
    if (phy_resync[lane]) begin
      phy_resync[lane] = 0;
      phase = WAIT_RESYNC;
      resync_frame = phy_frame[phy_resync_ref[lane]] + phy_resync_ahead[lane];
    end

    case (phase)
      WAIT_START: begin
        idle_count++;
        if (idle_count >= phy_start_words[lane]) begin
          phase = FRAMING;
          word_index = 0;
          frame = phy_frame[lane] + 1;
        end
      end
      WAIT_RESYNC: begin
        if ($realtime >= resync_time(phy_resync_ref[lane], resync_frame) + phy_resync_ns[lane]) begin
          phase = FRAMING;
          word_index = 0;
          frame = resync_frame;
        end
      end
      default: ;
    endcase

    // Send the marker, then 64 slots
    if (phase == FRAMING) begin
      if (word_index == 0) begin
        word  = MARKER_WORD;
        flags = 4'b0001;
        phy_frame[lane] = frame;
        phy_frame_time[lane][frame] = $realtime;
      end else begin
        slot_word(frame, word_index - 1, word, flags);
      end
      if (phy_word_override[lane].exists(frame * FRAME_WORDS + word_index))
        {flags, word} = phy_word_override[lane][frame * FRAME_WORDS + word_index];
      word_index++;
      if (word_index == FRAME_WORDS) begin
        word_index = 0;
        frame++;
      end
    end

    // Rotate the byte stream by the lane's misalignment
    last_data = line_data;
    last_k    = line_k;
    line_data = word;
    line_k    = flags;
    words_sent++;
    data <= rotate_data(last_data, line_data, phy_offset[lane]);
    k    <= rotate_k(last_k, line_k, phy_offset[lane]);
  end

  // Expected marker time of a later frame on the reference lane
  function automatic real resync_time(int reference, int target);
    int  last = phy_frame[reference];
    real base = phy_frame_time[reference][last];
    return base + (target - last) * FRAME_WORDS * phy_period[reference];
  endfunction

  function automatic bit [31:0] rotate_data(bit [31:0] previous, bit [31:0] current, int shift);
    bit [63:0] stream = {current, previous};
    return stream[32 - 8*shift +: 32];
  endfunction

  function automatic bit [3:0] rotate_k(bit [3:0] previous, bit [3:0] current, int shift);
    bit [7:0] stream = {current, previous};
    return stream[4 - shift +: 4];
  endfunction

endmodule
