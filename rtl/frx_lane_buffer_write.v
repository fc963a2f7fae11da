// Lane buffer writer

module frx_lane_buffer_write (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        test_enable,
    input  wire        word_valid,
    input  wire [3:0]  word_index,
    input  wire [5:0]  frame_slot,
    input  wire [31:0] word_data,
    input  wire        frame_start,
    input  wire        frame_locked,
    input  wire        status_valid,
    input  wire [1:0]  status_kind,
    input  wire        writer_enable,
    input  wire        flush_clear,
    input  wire [9:0]  read_pointer_sync,
    output reg         write_even,
    output reg         write_odd,
    output reg  [7:0]  write_address,
    output reg  [31:0] write_data,
    output wire        status_write,
    output reg  [4:0]  status_position,
    output wire [8:0]  status_entry,
    output reg  [9:0]  write_pointer_gray,
    output reg         read_pointer_zero,
    output reg         overrun
);

    localparam [9:0] ROOM_LIMIT = 10'd496;

    reg  [9:0] read_binary;
    reg        room;
    reg        armed;
    reg        slot_writing;
    reg  [5:0] slot_count;
    reg  [4:0] slot_position;
    reg        gap_pending;
    reg        slot_gap;
    reg        closing_pending;
    reg  [5:0] closing_slot;
    reg        closing_gap;
    reg  [5:0] committed_count;
    reg  [9:0] write_pointer_binary;
    reg        overrun_delayed;

    wire [9:0] used_words;
    wire       slot_start;
    wire       write_slot;
    wire       overrun_event;
    wire       abort_slot;
    wire       last_word;
    wire       write_word;
    wire [9:0] committed_words;
    wire [9:0] next_pointer;
    wire       closing_clk;

    function [9:0] gray_to_binary;
        input [9:0] gray;
        integer bit_index;
        begin
            gray_to_binary[9] = gray[9];
            for (bit_index = 8; bit_index >= 0; bit_index = bit_index - 1)
                gray_to_binary[bit_index] = gray_to_binary[bit_index + 1] ^ gray[bit_index];
        end
    endfunction

    // Decode the read pointer and check room for one slot
    assign used_words = {slot_count, 4'd0} - read_binary;

    always @(posedge clk) begin
        read_binary <= gray_to_binary(read_pointer_sync);
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            read_pointer_zero <= 1'b0;
            room <= 1'b0;
        end else begin
            read_pointer_zero <= (read_pointer_sync == 10'd0);
            room <= (used_words <= ROOM_LIMIT);
        end
    end

    // Decide each slot at its first word
    assign slot_start = word_valid & (word_index == 4'd0);
    assign write_slot = slot_start & armed & room;
    assign overrun_event = slot_start & armed & ~room;
    assign abort_slot = slot_writing & ~word_valid;
    assign last_word = slot_writing & word_valid & (word_index == 4'd15);
    assign write_word = write_slot | (slot_writing & word_valid);

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            armed <= 1'b0;
            slot_writing <= 1'b0;
            slot_count <= 6'd0;
            slot_position <= 5'd0;
            gap_pending <= 1'b0;
            slot_gap <= 1'b0;
        end else if (flush_clear || !writer_enable) begin
            armed <= 1'b0;
            slot_writing <= 1'b0;
            slot_count <= 6'd0;
            gap_pending <= 1'b0;
        end else begin
            if (!frame_locked)
                armed <= 1'b0;
            else if (frame_start)
                armed <= 1'b1;
            else if (overrun_event)
                armed <= 1'b0;

            if (overrun_event)
                gap_pending <= 1'b1;

            if (write_slot) begin
                slot_writing <= 1'b1;
                slot_count <= slot_count + 6'd1;
                slot_position <= slot_count[4:0];
                slot_gap <= gap_pending;
                gap_pending <= 1'b0;
            end else if (abort_slot) begin
                slot_writing <= 1'b0;
                slot_count <= slot_count - 6'd1;
            end else if (last_word) begin
                slot_writing <= 1'b0;
            end
        end
    end

    // Register the macro write port
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            write_even <= 1'b0;
            write_odd <= 1'b0;
        end else begin
            write_even <= write_word & ~word_index[0];
            write_odd <= write_word & word_index[0];
        end
    end

    always @(posedge clk) begin
        if (write_word) begin
            write_address <= {write_slot ? slot_count[4:0] : slot_position, word_index[3:1]};
            write_data <= word_data;
        end
    end

    // Commit the slot when its status arrives
    assign status_write = closing_pending & status_valid;
    assign status_entry = {closing_gap, closing_slot, status_kind};

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            closing_pending <= 1'b0;
            committed_count <= 6'd0;
        end else if (flush_clear) begin
            closing_pending <= 1'b0;
            committed_count <= 6'd0;
        end else begin
            if (last_word)
                closing_pending <= 1'b1;
            else if (status_valid)
                closing_pending <= 1'b0;
            if (status_write)
                committed_count <= committed_count + 6'd1;
        end
    end

    // Clock the closing slot's fields only at its last word
    frx_clock_gate u_closing_clock_gate (
        .clk         (clk),
        .enable      (last_word),
        .test_enable (test_enable),
        .gated_clk   (closing_clk)
    );

    always @(posedge closing_clk) begin
        status_position <= slot_position;
        closing_slot <= frame_slot;
        closing_gap <= slot_gap;
    end

    // Step the published write pointer one word a cycle. It has no reset,
    // because an asynchronous clear would change several Gray bits at once.
    assign committed_words = {committed_count, 4'd0};
    assign next_pointer = write_pointer_binary + 10'd1;

    always @(posedge clk) begin
        if (flush_clear) begin
            write_pointer_binary <= 10'd0;
            write_pointer_gray <= 10'd0;
        end else if (writer_enable && write_pointer_binary != committed_words) begin
            write_pointer_binary <= next_pointer;
            write_pointer_gray <= next_pointer ^ (next_pointer >> 1);
        end
    end

    // Hold the overrun event for two cycles so that the core side samples it
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            overrun_delayed <= 1'b0;
            overrun <= 1'b0;
        end else begin
            overrun_delayed <= overrun_event & writer_enable & ~flush_clear;
            overrun <= (overrun_event & writer_enable & ~flush_clear) | overrun_delayed;
        end
    end

endmodule
