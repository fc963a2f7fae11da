// Lowick-FRX lane partition

module frx_lane #(
    parameter HEADER_QUEUE_DEPTH = 32
) (
    input  wire         rxclk,
    input  wire         rst_rx_n,
    input  wire [31:0]  rx_data,
    input  wire [3:0]   rx_k,
    input  wire         core_clk,
    input  wire         rst_core_n,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [1:0]   scan_in,
    output wire [1:0]   scan_out,
    output wire         head_valid,
    output wire [1:0]   head_kind,
    output wire [5:0]   head_slot,
    output wire         head_gap,
    output wire         head_start,
    output wire [5:0]   head_length,
    output wire [4:0]   head_source,
    output wire [11:0]  head_sequence,
    input  wire         head_pop,
    input  wire         head_skip,
    output wire         beat_valid,
    output wire [127:0] beat_data,
    input  wire         lookup_valid,
    input  wire [4:0]   lookup_source,
    input  wire [11:0]  lookup_sequence,
    output wire         lookup_done,
    output wire         lookup_hit,
    output wire         lookup_start,
    output wire [5:0]   lookup_length,
    output wire [5:0]   lookup_slot,
    input  wire [2:0]   counter_select,
    output wire [15:0]  counter_value,
    input  wire         counter_clear,
    output wire         lane_up
);

    wire         rx_reset_n;
    wire         core_reset_n;
    wire         test_enable;

    wire [31:0]  aligned_data;
    wire [3:0]   aligned_k;
    wire         aligned_valid;
    wire         alignment_loss;
    wire         clear_alignment;
    wire         frame_locked;
    wire         marker_loss;
    wire         frame_start;
    wire         word_valid;
    wire [3:0]   word_index;
    wire [5:0]   frame_slot;
    wire [31:0]  word_data;
    wire [3:0]   word_k;
    wire         word_idle;
    wire         status_valid;
    wire [1:0]   status_kind;
    wire         write_even;
    wire         write_odd;
    wire [7:0]   write_address;
    wire [31:0]  write_data;
    wire         status_write;
    wire [4:0]   status_position;
    wire [8:0]   status_entry;
    wire [9:0]   write_pointer_gray;
    wire [9:0]   read_pointer_rx;
    wire         read_pointer_zero;
    wire         overrun;
    wire         flush_request_rx;
    wire         flush_ack;
    wire         live;
    wire         flush_clear;
    wire         writer_enable;

    wire [9:0]   write_pointer_core;
    wire         flush_ack_core;
    wire         live_core;
    wire         aligned_core;
    wire         frame_locked_core;
    wire         overrun_core;
    wire         alignment_loss_core;
    wire         marker_loss_core;
    wire         flush_request;
    wire         running;
    wire [9:0]   read_pointer_gray;
    wire [5:0]   committed_slots;
    wire         lead_over;
    wire [5:0]   head_count;
    wire [8:0]   head_status;
    wire [4:0]   prefetch_position;
    wire [7:0]   prefetch_status;
    wire         pop_command;
    wire         release_cell;
    wire         count_header_error;
    wire         count_cell_error;
    wire         count_idle;
    wire         count_good;
    wire         count_discard;
    wire         stage_ready;
    wire         stage_ready_next;
    wire [4:0]   stage_position;
    wire [23:0]  stage_header;
    wire         read_enable;
    wire [7:0]   read_address;
    wire [31:0]  read_data_even;
    wire [31:0]  read_data_odd;
    wire         prefetch_request;
    wire [7:0]   prefetch_address;
    wire         prefetch_grant;
    wire         queue_full;
    wire         push;
    wire [4:0]   push_source;
    wire [11:0]  push_sequence;
    wire         push_start;
    wire [5:0]   push_length;
    wire [5:0]   push_slot;
    wire         push_cell_error;
    wire [4:0]   push_position;
    wire         oldest_valid;
    wire [4:0]   oldest_position;
    wire         second_valid;
    wire [4:0]   second_position;

    // Scan chains are stitched after placement
    assign scan_out = 2'b00;
    assign test_enable = scan_en | test_mode;

    // Resets
    frx_reset_sync u_rx_reset_sync (
        .clk       (rxclk),
        .rst_in_n  (rst_rx_n),
        .test_mode (test_mode),
        .rst_out_n (rx_reset_n)
    );

    frx_reset_sync u_core_reset_sync (
        .clk       (core_clk),
        .rst_in_n  (rst_core_n),
        .test_mode (test_mode),
        .rst_out_n (core_reset_n)
    );

    // Receive side
    frx_lane_word_align u_word_align (
        .clk             (rxclk),
        .reset_n         (rx_reset_n),
        .rx_data         (rx_data),
        .rx_k            (rx_k),
        .clear_alignment (clear_alignment),
        .aligned_data    (aligned_data),
        .aligned_k       (aligned_k),
        .aligned_valid   (aligned_valid),
        .alignment_loss  (alignment_loss)
    );

    frx_lane_delineate u_delineate (
        .clk             (rxclk),
        .reset_n         (rx_reset_n),
        .aligned_data    (aligned_data),
        .aligned_k       (aligned_k),
        .aligned_valid   (aligned_valid),
        .clear_alignment (clear_alignment),
        .frame_locked    (frame_locked),
        .marker_loss     (marker_loss),
        .frame_start     (frame_start),
        .word_valid      (word_valid),
        .word_index      (word_index),
        .frame_slot      (frame_slot),
        .word_data       (word_data),
        .word_k          (word_k),
        .word_idle       (word_idle)
    );

    frx_lane_crc_check u_crc_check (
        .clk          (rxclk),
        .reset_n      (rx_reset_n),
        .word_valid   (word_valid),
        .word_index   (word_index),
        .word_data    (word_data),
        .word_k       (word_k),
        .word_idle    (word_idle),
        .status_valid (status_valid),
        .status_kind  (status_kind)
    );

    frx_lane_buffer_write u_buffer_write (
        .clk                (rxclk),
        .reset_n            (rx_reset_n),
        .test_enable        (test_enable),
        .word_valid         (word_valid),
        .word_index         (word_index),
        .frame_slot         (frame_slot),
        .word_data          (word_data),
        .frame_start        (frame_start),
        .frame_locked       (frame_locked),
        .status_valid       (status_valid),
        .status_kind        (status_kind),
        .writer_enable      (writer_enable),
        .flush_clear        (flush_clear),
        .read_pointer_sync  (read_pointer_rx),
        .write_even         (write_even),
        .write_odd          (write_odd),
        .write_address      (write_address),
        .write_data         (write_data),
        .status_write       (status_write),
        .status_position    (status_position),
        .status_entry       (status_entry),
        .write_pointer_gray (write_pointer_gray),
        .read_pointer_zero  (read_pointer_zero),
        .overrun            (overrun)
    );

    frx_lane_flush_rx u_flush_rx (
        .clk               (rxclk),
        .reset_n           (rx_reset_n),
        .flush_request     (flush_request_rx),
        .read_pointer_zero (read_pointer_zero),
        .flush_ack         (flush_ack),
        .live              (live),
        .flush_clear       (flush_clear),
        .writer_enable     (writer_enable)
    );

    frx_lane_slot_status u_slot_status (
        .write_clk         (rxclk),
        .test_enable       (test_enable),
        .write_enable      (status_write),
        .write_position    (status_position),
        .write_entry       (status_entry),
        .head_position     (head_count[4:0]),
        .head_entry        (head_status),
        .prefetch_position (prefetch_position),
        .prefetch_entry    (prefetch_status)
    );

    // Lane buffer, even words and odd words
    frx_sram_2p_256x32 u_buffer_even (
        .write_clk     (rxclk),
        .write_enable  (write_even),
        .write_address (write_address),
        .write_data    (write_data),
        .read_clk      (core_clk),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data_even)
    );

    frx_sram_2p_256x32 u_buffer_odd (
        .write_clk     (rxclk),
        .write_enable  (write_odd),
        .write_address (write_address),
        .write_data    (write_data),
        .read_clk      (core_clk),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data_odd)
    );

    // Crossings
    frx_sync_gray #(
        .WIDTH (10)
    ) u_write_pointer_sync (
        .clk      (core_clk),
        .gray_in  (write_pointer_gray),
        .gray_out (write_pointer_core)
    );

    frx_sync_gray #(
        .WIDTH (10)
    ) u_read_pointer_sync (
        .clk      (rxclk),
        .gray_in  (read_pointer_gray),
        .gray_out (read_pointer_rx)
    );

    frx_sync_bit u_flush_request_sync (
        .clk      (rxclk),
        .rst_n    (rx_reset_n),
        .data_in  (flush_request),
        .data_out (flush_request_rx)
    );

    frx_sync_bit u_flush_ack_sync (
        .clk      (core_clk),
        .rst_n    (core_reset_n),
        .data_in  (flush_ack),
        .data_out (flush_ack_core)
    );

    frx_sync_bit u_live_sync (
        .clk      (core_clk),
        .rst_n    (core_reset_n),
        .data_in  (live),
        .data_out (live_core)
    );

    frx_sync_bit u_aligned_sync (
        .clk      (core_clk),
        .rst_n    (core_reset_n),
        .data_in  (aligned_valid),
        .data_out (aligned_core)
    );

    frx_sync_bit u_frame_locked_sync (
        .clk      (core_clk),
        .rst_n    (core_reset_n),
        .data_in  (frame_locked),
        .data_out (frame_locked_core)
    );

    frx_sync_bit u_overrun_sync (
        .clk      (core_clk),
        .rst_n    (core_reset_n),
        .data_in  (overrun),
        .data_out (overrun_core)
    );

    frx_sync_bit u_alignment_loss_sync (
        .clk      (core_clk),
        .rst_n    (core_reset_n),
        .data_in  (alignment_loss),
        .data_out (alignment_loss_core)
    );

    frx_sync_bit u_marker_loss_sync (
        .clk      (core_clk),
        .rst_n    (core_reset_n),
        .data_in  (marker_loss),
        .data_out (marker_loss_core)
    );

    // Core side
    frx_lane_read_pointer u_read_pointer (
        .clk                (core_clk),
        .reset_n            (core_reset_n),
        .write_pointer_sync (write_pointer_core),
        .flush_ack          (flush_ack_core),
        .live               (live_core),
        .aligned            (aligned_core),
        .frame_locked       (frame_locked_core),
        .head_count         (head_count),
        .flush_request      (flush_request),
        .running            (running),
        .read_pointer_gray  (read_pointer_gray),
        .committed_slots    (committed_slots),
        .lead_over          (lead_over),
        .lane_up            (lane_up)
    );

    frx_lane_head_control u_head_control (
        .clk                (core_clk),
        .reset_n            (core_reset_n),
        .test_enable        (test_enable),
        .running            (running),
        .committed_slots    (committed_slots),
        .lead_over          (lead_over),
        .status_entry       (head_status),
        .stage_ready        (stage_ready),
        .stage_ready_next   (stage_ready_next),
        .stage_position     (stage_position),
        .stage_header       (stage_header),
        .head_pop           (head_pop),
        .head_skip          (head_skip),
        .head_count         (head_count),
        .head_valid         (head_valid),
        .head_kind          (head_kind),
        .head_slot          (head_slot),
        .head_gap           (head_gap),
        .head_start         (head_start),
        .head_length        (head_length),
        .head_source        (head_source),
        .head_sequence      (head_sequence),
        .pop_command        (pop_command),
        .release_cell       (release_cell),
        .count_header_error (count_header_error),
        .count_cell_error   (count_cell_error),
        .count_idle         (count_idle),
        .count_good         (count_good),
        .count_discard      (count_discard)
    );

    frx_lane_header_prefetch u_header_prefetch (
        .clk             (core_clk),
        .reset_n         (core_reset_n),
        .running         (running),
        .committed_slots (committed_slots),
        .head_count      (head_count),
        .status_entry    (prefetch_status),
        .queue_full      (queue_full),
        .read_grant      (prefetch_grant),
        .read_data       (read_data_even[23:0]),
        .prefetch_position (prefetch_position),
        .read_request    (prefetch_request),
        .read_address    (prefetch_address),
        .push            (push),
        .push_source     (push_source),
        .push_sequence   (push_sequence),
        .push_start      (push_start),
        .push_length     (push_length),
        .push_slot       (push_slot),
        .push_cell_error (push_cell_error),
        .push_position   (push_position)
    );

    frx_lane_header_queue #(
        .DEPTH (HEADER_QUEUE_DEPTH)
    ) u_header_queue (
        .clk             (core_clk),
        .reset_n         (core_reset_n),
        .test_enable     (test_enable),
        .running         (running),
        .push            (push),
        .push_source     (push_source),
        .push_sequence   (push_sequence),
        .push_start      (push_start),
        .push_length     (push_length),
        .push_slot       (push_slot),
        .push_cell_error (push_cell_error),
        .push_position   (push_position),
        .pop             (release_cell),
        .full            (queue_full),
        .oldest_valid    (oldest_valid),
        .oldest_position (oldest_position),
        .second_valid    (second_valid),
        .second_position (second_position),
        .lookup_valid    (lookup_valid),
        .lookup_source   (lookup_source),
        .lookup_sequence (lookup_sequence),
        .lookup_done     (lookup_done),
        .lookup_hit      (lookup_hit),
        .lookup_start    (lookup_start),
        .lookup_length   (lookup_length),
        .lookup_slot     (lookup_slot)
    );

    frx_lane_cell_stage u_cell_stage (
        .clk              (core_clk),
        .reset_n          (core_reset_n),
        .test_enable      (test_enable),
        .running          (running),
        .release_cell     (release_cell),
        .pop_command      (pop_command),
        .oldest_valid     (oldest_valid),
        .oldest_position  (oldest_position),
        .second_valid     (second_valid),
        .second_position  (second_position),
        .prefetch_request (prefetch_request),
        .prefetch_address (prefetch_address),
        .read_data_even   (read_data_even),
        .read_data_odd    (read_data_odd),
        .read_enable      (read_enable),
        .read_address     (read_address),
        .prefetch_grant   (prefetch_grant),
        .stage_ready      (stage_ready),
        .stage_ready_next (stage_ready_next),
        .stage_position   (stage_position),
        .stage_header     (stage_header),
        .beat_valid       (beat_valid),
        .beat_data        (beat_data)
    );

    frx_lane_counters u_counters (
        .clk                (core_clk),
        .reset_n            (core_reset_n),
        .test_enable        (test_enable),
        .count_header_error (count_header_error),
        .count_cell_error   (count_cell_error),
        .count_idle         (count_idle),
        .overrun            (overrun_core),
        .alignment_loss     (alignment_loss_core),
        .marker_loss        (marker_loss_core),
        .count_discard      (count_discard),
        .count_good         (count_good),
        .counter_select     (counter_select),
        .counter_clear      (counter_clear),
        .counter_value      (counter_value)
    );

endmodule
