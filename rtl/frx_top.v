// Lowick-FRX top level

module frx_top (
    input  wire         rxclk0,
    input  wire         rxclk1,
    input  wire         rxclk2,
    input  wire         rxclk3,
    input  wire         rst_rx0_n,
    input  wire         rst_rx1_n,
    input  wire         rst_rx2_n,
    input  wire         rst_rx3_n,
    input  wire [31:0]  rx0_data,
    input  wire [3:0]   rx0_k,
    input  wire [31:0]  rx1_data,
    input  wire [3:0]   rx1_k,
    input  wire [31:0]  rx2_data,
    input  wire [3:0]   rx2_k,
    input  wire [31:0]  rx3_data,
    input  wire [3:0]   rx3_k,

    input  wire         core_clk,
    input  wire         rst_core_n,
    output wire [127:0] egress_data,
    output wire         egress_valid,
    input  wire         egress_ready,
    output wire         egress_start,
    output wire         egress_end,
    output wire [4:0]   egress_bytes,
    output wire         egress_error,

    input  wire         reg_clk,
    input  wire         rst_reg_n,
    input  wire         reg_req,
    input  wire         reg_write,
    input  wire [7:0]   reg_addr,
    input  wire [15:0]  reg_wdata,
    output wire         reg_ack,
    output wire [15:0]  reg_rdata,

    input  wire         test_mode,
    input  wire         scan_en,
    // Top chains 0 to 4 are stitched after placement, so their inputs stay
    // open and their outputs are tied low here.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [12:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [12:0]  scan_out
);

    // Synchronize the top resets
    wire core_rst_n;
    wire reg_rst_n;

    frx_reset_sync u_core_reset_sync (
        .clk       (core_clk),
        .rst_in_n  (rst_core_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_n)
    );

    frx_reset_sync u_reg_reset_sync (
        .clk       (reg_clk),
        .rst_in_n  (rst_reg_n),
        .test_mode (test_mode),
        .rst_out_n (reg_rst_n)
    );

    // Open every clock gate in shift and scan capture
    wire test_enable = scan_en | test_mode;

    // Lane buses, lane N at bits N*W +: W
    wire [3:0]   head_valid;
    wire [7:0]   head_kind;
    wire [23:0]  head_slot;
    wire [3:0]   head_gap;
    wire [3:0]   head_start;
    wire [23:0]  head_length;
    wire [19:0]  head_source;
    wire [47:0]  head_sequence;
    wire [3:0]   head_pop;
    wire [3:0]   head_skip;
    wire [3:0]   beat_valid;
    wire [511:0] beat_data;
    wire         lookup_valid;
    wire [4:0]   lookup_source;
    wire [11:0]  lookup_sequence;
    wire [3:0]   lookup_done;
    wire [3:0]   lookup_hit;
    wire [3:0]   lookup_start;
    wire [23:0]  lookup_length;
    wire [23:0]  lookup_slot;
    wire [2:0]   lane_counter_select;
    wire [63:0]  lane_counter_value;
    wire         counter_clear;
    wire [3:0]   lane_up;

    // Tie off the top chains
    assign scan_out[4:0] = 5'd0;

    // Lane 0
    frx_lane u_lane0 (
        .rxclk           (rxclk0),
        .rst_rx_n        (rst_rx0_n),
        .rx_data         (rx0_data),
        .rx_k            (rx0_k),
        .core_clk        (core_clk),
        .rst_core_n      (rst_core_n),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in[6:5]),
        .scan_out        (scan_out[6:5]),
        .head_valid      (head_valid[0]),
        .head_kind       (head_kind[1:0]),
        .head_slot       (head_slot[5:0]),
        .head_gap        (head_gap[0]),
        .head_start      (head_start[0]),
        .head_length     (head_length[5:0]),
        .head_source     (head_source[4:0]),
        .head_sequence   (head_sequence[11:0]),
        .head_pop        (head_pop[0]),
        .head_skip       (head_skip[0]),
        .beat_valid      (beat_valid[0]),
        .beat_data       (beat_data[127:0]),
        .lookup_valid    (lookup_valid),
        .lookup_source   (lookup_source),
        .lookup_sequence (lookup_sequence),
        .lookup_done     (lookup_done[0]),
        .lookup_hit      (lookup_hit[0]),
        .lookup_start    (lookup_start[0]),
        .lookup_length   (lookup_length[5:0]),
        .lookup_slot     (lookup_slot[5:0]),
        .counter_select  (lane_counter_select),
        .counter_value   (lane_counter_value[15:0]),
        .counter_clear   (counter_clear),
        .lane_up         (lane_up[0])
    );

    // Lane 1
    frx_lane u_lane1 (
        .rxclk           (rxclk1),
        .rst_rx_n        (rst_rx1_n),
        .rx_data         (rx1_data),
        .rx_k            (rx1_k),
        .core_clk        (core_clk),
        .rst_core_n      (rst_core_n),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in[8:7]),
        .scan_out        (scan_out[8:7]),
        .head_valid      (head_valid[1]),
        .head_kind       (head_kind[3:2]),
        .head_slot       (head_slot[11:6]),
        .head_gap        (head_gap[1]),
        .head_start      (head_start[1]),
        .head_length     (head_length[11:6]),
        .head_source     (head_source[9:5]),
        .head_sequence   (head_sequence[23:12]),
        .head_pop        (head_pop[1]),
        .head_skip       (head_skip[1]),
        .beat_valid      (beat_valid[1]),
        .beat_data       (beat_data[255:128]),
        .lookup_valid    (lookup_valid),
        .lookup_source   (lookup_source),
        .lookup_sequence (lookup_sequence),
        .lookup_done     (lookup_done[1]),
        .lookup_hit      (lookup_hit[1]),
        .lookup_start    (lookup_start[1]),
        .lookup_length   (lookup_length[11:6]),
        .lookup_slot     (lookup_slot[11:6]),
        .counter_select  (lane_counter_select),
        .counter_value   (lane_counter_value[31:16]),
        .counter_clear   (counter_clear),
        .lane_up         (lane_up[1])
    );

    // Lane 2
    frx_lane u_lane2 (
        .rxclk           (rxclk2),
        .rst_rx_n        (rst_rx2_n),
        .rx_data         (rx2_data),
        .rx_k            (rx2_k),
        .core_clk        (core_clk),
        .rst_core_n      (rst_core_n),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in[10:9]),
        .scan_out        (scan_out[10:9]),
        .head_valid      (head_valid[2]),
        .head_kind       (head_kind[5:4]),
        .head_slot       (head_slot[17:12]),
        .head_gap        (head_gap[2]),
        .head_start      (head_start[2]),
        .head_length     (head_length[17:12]),
        .head_source     (head_source[14:10]),
        .head_sequence   (head_sequence[35:24]),
        .head_pop        (head_pop[2]),
        .head_skip       (head_skip[2]),
        .beat_valid      (beat_valid[2]),
        .beat_data       (beat_data[383:256]),
        .lookup_valid    (lookup_valid),
        .lookup_source   (lookup_source),
        .lookup_sequence (lookup_sequence),
        .lookup_done     (lookup_done[2]),
        .lookup_hit      (lookup_hit[2]),
        .lookup_start    (lookup_start[2]),
        .lookup_length   (lookup_length[17:12]),
        .lookup_slot     (lookup_slot[17:12]),
        .counter_select  (lane_counter_select),
        .counter_value   (lane_counter_value[47:32]),
        .counter_clear   (counter_clear),
        .lane_up         (lane_up[2])
    );

    // Lane 3
    frx_lane u_lane3 (
        .rxclk           (rxclk3),
        .rst_rx_n        (rst_rx3_n),
        .rx_data         (rx3_data),
        .rx_k            (rx3_k),
        .core_clk        (core_clk),
        .rst_core_n      (rst_core_n),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in[12:11]),
        .scan_out        (scan_out[12:11]),
        .head_valid      (head_valid[3]),
        .head_kind       (head_kind[7:6]),
        .head_slot       (head_slot[23:18]),
        .head_gap        (head_gap[3]),
        .head_start      (head_start[3]),
        .head_length     (head_length[23:18]),
        .head_source     (head_source[19:15]),
        .head_sequence   (head_sequence[47:36]),
        .head_pop        (head_pop[3]),
        .head_skip       (head_skip[3]),
        .beat_valid      (beat_valid[3]),
        .beat_data       (beat_data[511:384]),
        .lookup_valid    (lookup_valid),
        .lookup_source   (lookup_source),
        .lookup_sequence (lookup_sequence),
        .lookup_done     (lookup_done[3]),
        .lookup_hit      (lookup_hit[3]),
        .lookup_start    (lookup_start[3]),
        .lookup_length   (lookup_length[23:18]),
        .lookup_slot     (lookup_slot[23:18]),
        .counter_select  (lane_counter_select),
        .counter_value   (lane_counter_value[63:48]),
        .counter_clear   (counter_clear),
        .lane_up         (lane_up[3])
    );

    // Merge, tracker, reorder and egress
    wire        cfg_valid;
    wire        cfg_merge_enable;
    wire [3:0]  cfg_lane_enable;
    wire [15:0] cfg_budget;
    wire [15:0] cfg_gap_timeout;
    wire [3:0]  lockstep;
    wire [13:0] count_event;
    wire [11:0] lost_amount;

    frx_top_core u_core (
        .clk              (core_clk),
        .rst_n            (core_rst_n),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .cfg_valid        (cfg_valid),
        .cfg_merge_enable (cfg_merge_enable),
        .cfg_lane_enable  (cfg_lane_enable),
        .cfg_budget       (cfg_budget),
        .cfg_gap_timeout  (cfg_gap_timeout),
        .lane_up          (lane_up),
        .head_valid       (head_valid),
        .head_kind        (head_kind),
        .head_slot        (head_slot),
        .head_gap         (head_gap),
        .head_start       (head_start),
        .head_length      (head_length),
        .head_source      (head_source),
        .head_sequence    (head_sequence),
        .head_pop         (head_pop),
        .head_skip        (head_skip),
        .beat_valid       (beat_valid),
        .beat_data        (beat_data),
        .lookup_valid     (lookup_valid),
        .lookup_source    (lookup_source),
        .lookup_sequence  (lookup_sequence),
        .lookup_done      (lookup_done),
        .lookup_hit       (lookup_hit),
        .lookup_start     (lookup_start),
        .lookup_length    (lookup_length),
        .lookup_slot      (lookup_slot),
        .egress_data      (egress_data),
        .egress_valid     (egress_valid),
        .egress_start     (egress_start),
        .egress_end       (egress_end),
        .egress_bytes     (egress_bytes),
        .egress_error     (egress_error),
        .egress_ready     (egress_ready),
        .lockstep         (lockstep),
        .count_event      (count_event),
        .lost_amount      (lost_amount)
    );

    // Top counters
    wire [3:0]  top_counter_select;
    wire [15:0] top_counter_value;
    wire        top_counter_load;
    wire        drop_seen;
    wire        egress_held;
    wire        egress_stall = egress_valid && !egress_ready;

    frx_top_counters u_counters (
        .clk          (core_clk),
        .rst_n        (core_rst_n),
        .test_enable  (test_enable),
        .count_event  (count_event),
        .lost_amount  (lost_amount),
        .clear        (counter_clear),
        .egress_stall (egress_stall),
        .select       (top_counter_select),
        .value_load   (top_counter_load),
        .value        (top_counter_value),
        .drop_seen    (drop_seen),
        .egress_held  (egress_held)
    );

    // Register port and its two handshakes
    wire        core_running;
    wire        cfg_req;
    wire        cfg_ack;
    wire        transfer_merge_enable;
    wire [3:0]  transfer_lane_enable;
    wire [15:0] transfer_budget;
    wire [15:0] transfer_gap_timeout;
    wire        access_req;
    wire        access_ack;
    wire        access_clear;
    wire [7:0]  access_address;
    wire [15:0] access_data;

    frx_top_regs u_regs (
        .clk                   (reg_clk),
        .rst_n                 (reg_rst_n),
        .reg_req               (reg_req),
        .reg_write             (reg_write),
        .reg_addr              (reg_addr),
        .reg_wdata             (reg_wdata),
        .reg_ack               (reg_ack),
        .reg_rdata             (reg_rdata),
        .core_running          (core_running),
        .cfg_req               (cfg_req),
        .cfg_ack               (cfg_ack),
        .transfer_merge_enable (transfer_merge_enable),
        .transfer_lane_enable  (transfer_lane_enable),
        .transfer_budget       (transfer_budget),
        .transfer_gap_timeout  (transfer_gap_timeout),
        .access_req            (access_req),
        .access_ack            (access_ack),
        .access_clear          (access_clear),
        .access_address        (access_address),
        .access_data           (access_data)
    );

    frx_top_config_sync u_config_sync (
        .clk                   (core_clk),
        .rst_n                 (core_rst_n),
        .test_enable           (test_enable),
        .cfg_req               (cfg_req),
        .cfg_ack               (cfg_ack),
        .transfer_merge_enable (transfer_merge_enable),
        .transfer_lane_enable  (transfer_lane_enable),
        .transfer_budget       (transfer_budget),
        .transfer_gap_timeout  (transfer_gap_timeout),
        .core_running          (core_running),
        .cfg_valid             (cfg_valid),
        .cfg_merge_enable      (cfg_merge_enable),
        .cfg_lane_enable       (cfg_lane_enable),
        .cfg_budget            (cfg_budget),
        .cfg_gap_timeout       (cfg_gap_timeout)
    );

    frx_top_status_port u_status_port (
        .clk                 (core_clk),
        .rst_n               (core_rst_n),
        .test_enable         (test_enable),
        .access_req          (access_req),
        .access_ack          (access_ack),
        .access_clear        (access_clear),
        .access_address      (access_address),
        .access_data         (access_data),
        .lane_up             (lane_up),
        .lockstep            (lockstep),
        .cfg_valid           (cfg_valid),
        .drop_seen           (drop_seen),
        .egress_held         (egress_held),
        .lane_counter_select (lane_counter_select),
        .lane_counter_value  (lane_counter_value),
        .top_counter_select  (top_counter_select),
        .top_counter_value   (top_counter_value),
        .top_counter_load    (top_counter_load),
        .counter_clear       (counter_clear)
    );

endmodule
