// Bench types and line coding

`timescale 1ns/1ps

package frx_tb_pkg;

  localparam int LANES        = 4;
  localparam int SOURCES      = 32;
  localparam int SLOTS        = 64;
  localparam int SLOT_WORDS   = 16;
  localparam int FRAME_WORDS  = 1 + SLOTS * SLOT_WORDS;

  localparam bit [31:0] IDLE_WORD   = 32'hB5B5B5BC;
  localparam bit [31:0] MARKER_WORD = 32'hB5B5B57C;

  // Fault to apply on the line
  typedef enum bit [1:0] {
    FAULT_NONE   = 2'd0,
    FAULT_HEADER = 2'd1,
    FAULT_CELL   = 2'd2,
    FAULT_KFLAG  = 2'd3
  } fault_t;

  // One slot as sent on one lane, cell byte n in data[8n+7:8n]
  typedef struct packed {
    bit         has_cell;
    fault_t     fault;
    bit [511:0] data;
  } slot_t;

  // Slot plans, keyed by frame * 64 + slot
  slot_t lane_plan [LANES][int];

  // PHY controls and observations
  int    phy_start_words [LANES] = '{default: 0};
  int    phy_offset      [LANES] = '{default: 0};
  bit    phy_resync      [LANES] = '{default: 0};
  int    phy_resync_ref  [LANES] = '{default: 0};
  real   phy_resync_ns   [LANES] = '{default: 0.0};
  real   phy_period      [LANES] = '{default: 8.0};
  int    phy_resync_ahead [LANES] = '{default: 2};
  int    phy_frame       [LANES] = '{default: -1};
  real   phy_frame_time  [LANES][int];

  // Line words sent in place of the planned ones, {k, data} keyed by
  // frame * FRAME_WORDS + word, where word 0 is the marker
  bit [35:0] phy_word_override [LANES][int];

  // CRC-8, polynomial 0x07, MSB first
  function automatic bit [7:0] crc8_byte(bit [7:0] crc, bit [7:0] value);
    crc = crc ^ value;
    for (int bit_index = 0; bit_index < 8; bit_index++)
      crc = crc[7] ? ((crc << 1) ^ 8'h07) : (crc << 1);
    return crc;
  endfunction

  // CRC-32, reflected form of 0x04C11DB7
  function automatic bit [31:0] crc32_byte(bit [31:0] crc, bit [7:0] value);
    crc = crc ^ {24'd0, value};
    for (int bit_index = 0; bit_index < 8; bit_index++)
      crc = crc[0] ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
    return crc;
  endfunction

  function automatic bit [7:0] header_crc(bit [511:0] data);
    bit [7:0] crc = 8'h00;
    for (int index = 0; index < 7; index++)
      crc = crc8_byte(crc, data[8*index +: 8]);
    return crc;
  endfunction

  function automatic bit [31:0] payload_crc(bit [511:0] data);
    bit [31:0] crc = 32'hFFFFFFFF;
    for (int index = 8; index < 64; index++)
      crc = crc32_byte(crc, data[8*index +: 8]);
    return ~crc;
  endfunction

  // Build a cell with both CRCs in place
  function automatic bit [511:0] make_cell(bit start, bit [5:0] length,
                                           bit [4:0] source, bit [11:0] sequence_number,
                                           bit [447:0] payload);
    bit [511:0] data = '0;
    data[23:0]    = {start, length, source, sequence_number};
    data[511:64]  = payload;
    data[55:24]   = payload_crc(data);
    data[63:56]   = header_crc(data);
    return data;
  endfunction

  // Check values of both CRCs on "123456789"
  function automatic int crc_self_test();
    string text = "123456789";
    bit [7:0]  crc8_value  = 8'h00;
    bit [31:0] crc32_value = 32'hFFFFFFFF;
    int errors = 0;
    for (int index = 0; index < text.len(); index++) begin
      crc8_value  = crc8_byte(crc8_value, text[index]);
      crc32_value = crc32_byte(crc32_value, text[index]);
    end
    crc32_value = ~crc32_value;
    if (crc32_value != 32'hCBF43926) errors++;
    if (crc8_value != 8'hF4) errors++;
    $display("[tb] CRC check values: CRC-32 %08h, CRC-8 %02h", crc32_value, crc8_value);
    return errors;
  endfunction

  // Beats and last-beat bytes of a cell of length L
  function automatic int cell_beats(bit [5:0] length);
    int used = (length > 56) ? 56 : int'(length);
    return (length == 0) ? 4 : (7 + used) / 16 + 1;
  endfunction

  function automatic int last_bytes(bit [5:0] length);
    int used = (length > 56) ? 56 : int'(length);
    return (length == 0) ? 16 : ((7 + used) % 16) + 1;
  endfunction

  // Small generator with a state of its own, so a reseeded $urandom moves nothing
  class frx_tb_random;
    bit [63:0] state;

    function new(bit [63:0] seed = 64'h1);
      state = seed ^ 64'h9E3779B97F4A7C15;
      if (state == 0) state = 64'h1;
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int below(int limit);
      return (limit <= 1) ? 0 : int'(next() % limit);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

endpackage
