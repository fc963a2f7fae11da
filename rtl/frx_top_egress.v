// Egress beat path, credit and port

module frx_top_egress (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,

    input  wire [3:0]   beat_valid,
    input  wire [3:0]   beat_select,
    input  wire [511:0] beat_data,
    input  wire         command_valid,
    input  wire [1:0]   command_lane,
    input  wire         command_pop,
    input  wire         command_store,
    input  wire [6:0]   command_slot,
    input  wire [5:0]   command_length,
    input  wire         command_start,

    input  wire         drain_beat_valid,
    input  wire [127:0] drain_beat_data,
    input  wire         drain_beat_start,
    input  wire         drain_beat_end,
    input  wire [4:0]   drain_beat_bytes,

    input  wire         abort_valid,
    input  wire [4:0]   abort_source,
    input  wire [11:0]  abort_sequence,

    input  wire         issue_valid,
    input  wire [2:0]   issue_beats,
    input  wire         credit_return_valid,
    input  wire [1:0]   credit_return_beats,
    output wire [4:0]   credit_free,
    output reg  [1:0]   port_wait,

    output reg          store_write_valid,
    output reg  [6:0]   store_write_slot,
    output reg  [1:0]   store_write_beat,
    output reg  [127:0] store_write_data,

    output wire [127:0] egress_data,
    output wire         egress_valid,
    output wire         egress_start,
    output wire         egress_end,
    output wire [4:0]   egress_bytes,
    output wire         egress_error,
    input  wire         egress_ready
);

    integer pop_lane;

    integer merge_lane;

    // Remember what each lane's popped cell is for
    reg  [3:0]  cell_store;
    reg  [27:0] cell_slot;
    reg  [7:0]  cell_last_beat;
    reg  [3:0]  cell_end;
    reg  [19:0] cell_bytes;
    reg  [3:0]  cell_start;
    reg  [7:0]  beat_count;

    wire [5:0] command_span = command_length + 6'd7;
    wire       command_last = (command_length != 6'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cell_store <= 4'd0;
            cell_slot <= 28'd0;
            cell_last_beat <= 8'd0;
            cell_end <= 4'd0;
            cell_bytes <= 20'd0;
            cell_start <= 4'd0;
            beat_count <= 8'd0;
        end else begin
            for (pop_lane = 0; pop_lane < 4; pop_lane = pop_lane + 1) begin
                if (command_valid && command_pop && command_lane == pop_lane[1:0]) begin
                    cell_store[pop_lane] <= command_store;
                    cell_slot[pop_lane*7 +: 7] <= command_slot;
                    cell_last_beat[pop_lane*2 +: 2] <= command_last ? command_span[5:4] : 2'd3;
                    cell_end[pop_lane] <= command_last;
                    cell_bytes[pop_lane*5 +: 5] <= {1'b0, command_span[3:0]} + 5'd1;
                    cell_start[pop_lane] <= command_start;
                    beat_count[pop_lane*2 +: 2] <= 2'd0;
                end else if (beat_valid[pop_lane]) begin
                    beat_count[pop_lane*2 +: 2] <= beat_count[pop_lane*2 +: 2] + 2'd1;
                end
            end
        end
    end

    // Select the lane that is streaming beats
    // The select is one-hot from flops and picks lane 0 when no lane streams.
    reg  [127:0] lane_data;
    reg  [1:0]   lane_beat;
    reg          lane_store;
    reg  [6:0]   lane_slot;
    reg  [1:0]   lane_last_beat;
    reg          lane_end;
    reg  [4:0]   lane_bytes;
    reg          lane_start;

    always @* begin
        lane_data = 128'd0;
        lane_beat = 2'd0;
        lane_store = 1'b0;
        lane_slot = 7'd0;
        lane_last_beat = 2'd0;
        lane_end = 1'b0;
        lane_bytes = 5'd0;
        lane_start = 1'b0;
        for (merge_lane = 0; merge_lane < 4; merge_lane = merge_lane + 1) begin
            lane_data = lane_data | (beat_data[merge_lane*128 +: 128] & {128{beat_select[merge_lane]}});
            lane_beat = lane_beat | (beat_count[merge_lane*2 +: 2] & {2{beat_select[merge_lane]}});
            lane_store = lane_store | (cell_store[merge_lane] & beat_select[merge_lane]);
            lane_slot = lane_slot | (cell_slot[merge_lane*7 +: 7] & {7{beat_select[merge_lane]}});
            lane_last_beat = lane_last_beat | (cell_last_beat[merge_lane*2 +: 2] & {2{beat_select[merge_lane]}});
            lane_end = lane_end | (cell_end[merge_lane] & beat_select[merge_lane]);
            lane_bytes = lane_bytes | (cell_bytes[merge_lane*5 +: 5] & {5{beat_select[merge_lane]}});
            lane_start = lane_start | (cell_start[merge_lane] & beat_select[merge_lane]);
        end
    end

    reg          merged_valid;
    reg  [127:0] merged_data;
    reg  [1:0]   merged_beat;
    reg          merged_store;
    reg  [6:0]   merged_slot;
    reg  [1:0]   merged_last_beat;
    reg          merged_end;
    reg  [4:0]   merged_bytes;
    reg          merged_start;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            merged_valid <= 1'b0;
            merged_beat <= 2'd0;
            merged_store <= 1'b0;
            merged_slot <= 7'd0;
            merged_last_beat <= 2'd0;
            merged_end <= 1'b0;
            merged_bytes <= 5'd0;
            merged_start <= 1'b0;
        end else begin
            merged_valid <= beat_valid != 4'd0;
            merged_beat <= lane_beat;
            merged_store <= lane_store;
            merged_slot <= lane_slot;
            merged_last_beat <= lane_last_beat;
            merged_end <= lane_end;
            merged_bytes <= lane_bytes;
            merged_start <= lane_start;
        end
    end

    // Load the beat only in cycles in which a lane streams
    wire merged_clk;

    frx_clock_gate u_merged_clock_gate (
        .clk         (clk),
        .enable      (beat_valid != 4'd0),
        .test_enable (test_enable),
        .gated_clk   (merged_clk)
    );

    always @(posedge merged_clk) begin
        merged_data <= lane_data;
    end

    // Send stored cells' beats to the reorder buffer
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            store_write_valid <= 1'b0;
            store_write_slot <= 7'd0;
            store_write_beat <= 2'd0;
        end else begin
            store_write_valid <= merged_valid && merged_store;
            store_write_slot <= merged_slot;
            store_write_beat <= merged_beat;
        end
    end

    wire store_clk;

    frx_clock_gate u_store_clock_gate (
        .clk         (clk),
        .enable      (merged_valid && merged_store),
        .test_enable (test_enable),
        .gated_clk   (store_clk)
    );

    always @(posedge store_clk) begin
        store_write_data <= merged_data;
    end

    // Delay abort beats to the common issue latency
    // The first stage takes the tracker's pick in every cycle. The later
    // stages shift on a gated clock only while an abort is on its way, so
    // they hold between aborts. Their gate also opens in reset, as the free
    // map's does in the reorder buffer, so that they clear in a simulation
    // that starts with rst_n already low.
    reg  [4:0]  abort_stage_valid;
    reg  [84:0] abort_stage_header;
    wire        abort_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            abort_stage_valid <= 5'd0;
            abort_stage_header[16:0] <= 17'd0;
        end else begin
            abort_stage_valid <= {abort_stage_valid[3:0], abort_valid};
            abort_stage_header[16:0] <= {abort_source, abort_sequence};
        end
    end

    frx_clock_gate u_abort_clock_gate (
        .clk         (clk),
        .enable      (!rst_n || abort_stage_valid[3:0] != 4'd0),
        .test_enable (test_enable),
        .gated_clk   (abort_clk)
    );

    always @(posedge abort_clk or negedge rst_n) begin
        if (!rst_n)
            abort_stage_header[84:17] <= 68'd0;
        else
            abort_stage_header[84:17] <= abort_stage_header[67:0];
    end

    wire [16:0] abort_header = abort_stage_header[84:68];

    // Choose the beat for the FIFO write port
    wire forward_valid = merged_valid && !merged_store && (merged_beat <= merged_last_beat);
    wire forward_last = merged_end && (merged_beat == merged_last_beat);
    wire abort_ready = abort_stage_valid[4];

    wire         port_load = forward_valid | drain_beat_valid | abort_ready;
    reg          port_valid;
    reg  [127:0] port_data;
    reg          port_start;
    reg          port_end;
    reg  [4:0]   port_bytes;
    reg          port_error;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_valid <= 1'b0;
            port_start <= 1'b0;
            port_end <= 1'b0;
            port_bytes <= 5'd0;
            port_error <= 1'b0;
        end else begin
            port_valid <= port_load;
            if (forward_valid) begin
                port_start <= merged_start && (merged_beat == 2'd0);
                port_end <= forward_last;
                port_bytes <= forward_last ? merged_bytes : 5'd16;
                port_error <= 1'b0;
            end else if (drain_beat_valid) begin
                port_start <= drain_beat_start;
                port_end <= drain_beat_end;
                port_bytes <= drain_beat_bytes;
                port_error <= 1'b0;
            end else begin
                port_start <= 1'b0;
                port_end <= 1'b1;
                port_bytes <= 5'd8;
                port_error <= 1'b1;
            end
        end
    end

    wire port_clk;

    frx_clock_gate u_port_clock_gate (
        .clk         (clk),
        .enable      (port_load),
        .test_enable (test_enable),
        .gated_clk   (port_clk)
    );

    always @(posedge port_clk) begin
        if (forward_valid)
            port_data <= merged_data;
        else if (drain_beat_valid)
            port_data <= drain_beat_data;
        else
            port_data <= {104'd0, 7'd0, abort_header};
    end

    // Check that issuers never share a port cycle
    always @(posedge clk) begin
        if (rst_n)
            assert ({2'd0, forward_valid} + {2'd0, drain_beat_valid} + {2'd0, abort_ready} <= 3'd1) else $error("egress write port collision");
    end

    // Count credit for beats in the FIFO and in flight
    // The count is summed both with and without a beat taken, and the take
    // picks the sum last. egress_ready picks the take from two values of
    // flops alone, which keeps the pin out of the adders, where the issue
    // and the returned credit arrive late too.
    wire        fifo_take_ready;
    wire        fifo_take_held;
    wire        fifo_empty;
    reg  [4:0]  credit_used;
    wire [4:0]  credit_add = issue_valid ? {2'd0, issue_beats} : 5'd0;
    wire [4:0]  credit_back = credit_return_valid ? {3'd0, credit_return_beats} : 5'd0;
    wire [4:0]  credit_used_less = credit_used - 5'd1;
    (* keep *) wire [4:0]  credit_kept = credit_used + credit_add - credit_back;
    (* keep *) wire [4:0]  credit_taken = credit_used_less + credit_add - credit_back;
    wire        fifo_take = egress_ready ? fifo_take_ready : fifo_take_held;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credit_used <= 5'd0;
            port_wait <= 2'd0;
        end else begin
            credit_used <= fifo_take ? credit_taken : credit_kept;
            if (issue_valid)
                port_wait <= issue_beats[1:0] - 2'd1;
            else if (port_wait != 2'd0)
                port_wait <= port_wait - 2'd1;
        end
    end

    assign credit_free = 5'd16 - credit_used;

    frx_top_egress_fifo u_fifo (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_enable  (test_enable),
        .write_valid  (port_valid),
        .write_data   (port_data),
        .write_start  (port_start),
        .write_end    (port_end),
        .write_bytes  (port_bytes),
        .write_error  (port_error),
        .empty        (fifo_empty),
        .take_ready   (fifo_take_ready),
        .take_held    (fifo_take_held),
        .egress_data  (egress_data),
        .egress_valid (egress_valid),
        .egress_start (egress_start),
        .egress_end   (egress_end),
        .egress_bytes (egress_bytes),
        .egress_error (egress_error),
        .egress_ready (egress_ready)
    );

    // Check the in-order latency. Cycle 0 is the cycle in which a forwarded
    // cell's beat 0 sits in the lane input register; the check is dropped if
    // egress_ready falls before the beat reaches the port.
    reg         latency_armed;
    reg  [3:0]  latency_age;
    reg  [23:0] latency_header;
    wire        cycle_zero = (beat_valid != 4'd0) && !lane_store && (lane_beat == 2'd0);
    wire        latency_seen = egress_valid && (egress_data[23:0] == latency_header);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            latency_armed <= 1'b0;
            latency_age <= 4'd0;
            latency_header <= 24'd0;
        end else if (!latency_armed || !egress_ready || latency_seen) begin
            latency_armed <= cycle_zero && fifo_empty && egress_ready && !latency_armed;
            latency_age <= 4'd0;
            latency_header <= lane_data[23:0];
        end else begin
            latency_age <= latency_age + 4'd1;
        end
    end

    always @(posedge clk) begin
        if (rst_n && latency_armed)
            assert (latency_age < 4'd8) else $error("in-order cell missed the 8-cycle egress latency");
    end

endmodule
