// Reorder buffer control

module frx_top_reorder (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,

    input  wire         command_valid,
    input  wire         store_valid,
    input  wire [4:0]   store_source,
    input  wire [2:0]   store_index,
    input  wire [6:0]   store_slot,
    input  wire         store_start,
    input  wire [5:0]   store_length,
    output wire [6:0]   free_slot,
    output wire         free_any,

    input  wire [4:0]   pending_source,
    input  wire [2:0]   pending_index,
    output wire         pending_match,

    input  wire         store_write_valid,
    input  wire [6:0]   store_write_slot,
    input  wire [1:0]   store_write_beat,
    input  wire [127:0] store_write_data,

    input  wire         drain_valid,
    input  wire         drain_send,
    input  wire [4:0]   drain_source,
    input  wire [2:0]   drain_index,

    output reg          drain_beat_valid,
    output wire [127:0] drain_beat_data,
    output reg          drain_beat_start,
    output reg          drain_beat_end,
    output reg  [4:0]   drain_beat_bytes,
    output wire         credit_return_valid,
    output wire [1:0]   credit_return_beats
);

    integer free_position;

    integer pending_position;

    integer clear_position;

    integer store_position;

    // Slot pointer table write, one cycle after the decision
    reg         table_write_valid;
    reg  [7:0]  table_write_address;
    reg  [15:0] table_write_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_write_valid <= 1'b0;
            table_write_address <= 8'd0;
            table_write_data <= 16'd0;
        end else begin
            table_write_valid <= store_valid;
            table_write_address <= {store_source, store_index};
            table_write_data <= {2'd0, store_start, store_length, store_slot};
        end
    end

    // Slot pointer table read for the drain engine
    reg         table_read_valid;
    reg         table_read_send;
    reg  [7:0]  table_read_address;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_read_valid <= 1'b0;
            table_read_send <= 1'b0;
            table_read_address <= 8'd0;
        end else begin
            table_read_valid <= drain_valid;
            table_read_send <= drain_send;
            table_read_address <= {drain_source, drain_index};
        end
    end

    wire [15:0] table_read_data;

    frx_sram_2p_256x16 u_table (
        .write_clk     (clk),
        .write_enable  (table_write_valid),
        .write_address (table_write_address),
        .write_data    (table_write_data),
        .read_clk      (clk),
        .read_enable   (table_read_valid),
        .read_address  (table_read_address),
        .read_data     (table_read_data)
    );

    // The macro returns the old entry on a same-cycle read and write, so the
    // written value is kept in a bypass register and used instead.
    reg         lookup_valid;
    reg         lookup_send;
    reg         lookup_bypass;
    reg  [15:0] bypass_data;
    reg         entry_valid;
    reg         entry_send;
    reg         entry_bypass;
    reg  [15:0] entry_bypass_data;
    reg  [15:0] entry_raw;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lookup_valid <= 1'b0;
            lookup_send <= 1'b0;
            lookup_bypass <= 1'b0;
            bypass_data <= 16'd0;
            entry_valid <= 1'b0;
            entry_send <= 1'b0;
            entry_bypass <= 1'b0;
            entry_bypass_data <= 16'd0;
        end else begin
            lookup_valid <= table_read_valid;
            lookup_send <= table_read_send;
            lookup_bypass <= table_write_valid && (table_write_address == table_read_address);
            bypass_data <= table_write_data;
            entry_valid <= lookup_valid;
            entry_send <= lookup_send;
            entry_bypass <= lookup_bypass;
            entry_bypass_data <= bypass_data;
        end
    end

    // Capture the table output straight into flops
    always @(posedge clk) begin
        entry_raw <= table_read_data;
    end

    // verilator lint_off UNUSEDSIGNAL
    // The two top bits of a table entry are spare.
    wire [15:0] entry = entry_bypass ? entry_bypass_data : entry_raw;
    // verilator lint_on UNUSEDSIGNAL

    wire [6:0]  entry_slot = entry[6:0];
    wire [5:0]  entry_length = entry[12:7];
    wire        entry_start = entry[13];
    wire        entry_last = (entry_length != 6'd0);
    wire [5:0]  entry_span = entry_length + 6'd7;
    wire [1:0]  entry_last_beat = entry_last ? entry_span[5:4] : 2'd3;
    wire        entry_go = entry_valid && entry_send;

    // Free list, lowest free slot first
    reg  [127:0] free_map;
    reg  [6:0]   lowest;
    reg          lowest_any;
    reg  [6:0]   lowest_next;
    wire         free_clk;

    always @* begin
        lowest_next = 7'd0;
        for (free_position = 127; free_position >= 0; free_position = free_position - 1) begin
            if (free_map[free_position])
                lowest_next = free_position[6:0];
        end
    end

    // Clock the map on every judged cell and every drained entry
    // store_valid holds the tracker's store decision, which settles late in
    // the cycle, so the gate opens on command_valid and store_valid stays the
    // enable of the cleared bit. The gate also opens in reset, because a
    // simulation that starts with rst_n already low sees no falling edge and
    // clears the map only on a clock edge.
    frx_clock_gate u_free_clock_gate (
        .clk         (clk),
        .enable      (!rst_n | command_valid | entry_valid),
        .test_enable (test_enable),
        .gated_clk   (free_clk)
    );

    always @(posedge free_clk or negedge rst_n) begin
        if (!rst_n) begin
            free_map <= {128{1'b1}};
        end else begin
            if (store_valid)
                free_map[store_slot] <= 1'b0;
            if (entry_valid)
                free_map[entry_slot] <= 1'b1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lowest <= 7'd0;
            lowest_any <= 1'b0;
        end else begin
            lowest <= lowest_next;
            lowest_any <= free_map != 128'd0;
        end
    end

    assign free_slot = lowest;
    assign free_any = lowest_any;

    // Cells stored in the last three cycles
    // A cell's beat b is written six cycles after its store plus b, and a
    // drain reads beat b three cycles after its issue plus b, so a drain
    // issued four or more cycles after the store reads each beat after its
    // write.
    reg  [3:0]  pending_valid;
    reg  [7:0]  pending_age;
    reg  [19:0] pending_source_list;
    reg  [11:0] pending_index_list;
    reg  [1:0]  pending_free;
    reg         pending_full;
    reg         pending_hit;

    always @* begin
        pending_free = 2'd0;
        pending_full = 1'b1;
        pending_hit = 1'b0;
        for (pending_position = 3; pending_position >= 0; pending_position = pending_position - 1) begin
            if (!pending_valid[pending_position]) begin
                pending_free = pending_position[1:0];
                pending_full = 1'b0;
            end
            if (pending_valid[pending_position] && pending_source_list[pending_position*5 +: 5] == pending_source && pending_index_list[pending_position*3 +: 3] == pending_index)
                pending_hit = 1'b1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_valid <= 4'd0;
            pending_age <= 8'd0;
            pending_source_list <= 20'd0;
            pending_index_list <= 12'd0;
        end else begin
            for (clear_position = 0; clear_position < 4; clear_position = clear_position + 1) begin
                pending_age[clear_position*2 +: 2] <= pending_age[clear_position*2 +: 2] + 2'd1;
                if (pending_age[clear_position*2 +: 2] == 2'd2)
                    pending_valid[clear_position] <= 1'b0;
            end
            // Write the free entry through a loop of fixed positions. Synthesis
            // reads a part-select at a computed position as a shift whose spare
            // bits are undefined, and a two-state simulation of that netlist
            // loses or randomizes the written value.
            for (store_position = 0; store_position < 4; store_position = store_position + 1) begin
                if (store_valid && pending_free == store_position[1:0]) begin
                    pending_valid[store_position] <= 1'b1;
                    pending_age[store_position*2 +: 2] <= 2'd0;
                    pending_source_list[store_position*5 +: 5] <= store_source;
                    pending_index_list[store_position*3 +: 3] <= store_index;
                end
            end
        end
    end

    assign pending_match = pending_hit;

    // Read sequencer for beats 1 to 3 of a drained cell
    reg         sequence_valid;
    reg  [6:0]  sequence_slot;
    reg  [1:0]  sequence_beat;
    reg  [1:0]  sequence_last_beat;
    reg         sequence_end;
    reg  [4:0]  sequence_bytes;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sequence_valid <= 1'b0;
            sequence_slot <= 7'd0;
            sequence_beat <= 2'd0;
            sequence_last_beat <= 2'd0;
            sequence_end <= 1'b0;
            sequence_bytes <= 5'd0;
        end else if (entry_go) begin
            sequence_valid <= entry_last_beat != 2'd0;
            sequence_slot <= entry_slot;
            sequence_beat <= 2'd1;
            sequence_last_beat <= entry_last_beat;
            sequence_end <= entry_last;
            sequence_bytes <= {1'b0, entry_span[3:0]} + 5'd1;
        end else if (sequence_valid) begin
            sequence_valid <= sequence_beat != sequence_last_beat;
            sequence_beat <= sequence_beat + 2'd1;
        end
    end

    // Issue one buffer read per cycle
    wire        read_valid = entry_go || sequence_valid;
    wire [6:0]  read_slot = entry_go ? entry_slot : sequence_slot;
    wire [1:0]  read_beat = entry_go ? 2'd0 : sequence_beat;
    wire        read_last = entry_go ? (entry_last_beat == 2'd0) : (sequence_beat == sequence_last_beat);
    wire        read_start = entry_go && entry_start;
    wire        read_end = read_last && (entry_go ? entry_last : sequence_end);
    wire [4:0]  read_bytes = entry_go ? ({1'b0, entry_span[3:0]} + 5'd1) : sequence_bytes;
    wire [7:0]  read_address = {read_slot[5:0], read_beat};

    assign credit_return_valid = entry_go;
    assign credit_return_beats = 2'd3 - entry_last_beat;

    // Reorder buffer macros, bank 0 for slots 0 to 63 and bank 1 for 64 to 127
    wire [255:0] buffer_read_data;
    wire [7:0]   write_address = {store_write_slot[5:0], store_write_beat};

    genvar bank;
    genvar slice;
    generate
        for (bank = 0; bank < 2; bank = bank + 1) begin : g_bank
            for (slice = 0; slice < 4; slice = slice + 1) begin : g_slice
                frx_sram_2p_256x32 u_buffer (
                    .write_clk     (clk),
                    .write_enable  (store_write_valid && (store_write_slot[6] == bank)),
                    .write_address (write_address),
                    .write_data    (store_write_data[slice*32 +: 32]),
                    .read_clk      (clk),
                    .read_enable   (read_valid && (read_slot[6] == bank)),
                    .read_address  (read_address),
                    .read_data     (buffer_read_data[bank*128 + slice*32 +: 32])
                );
            end
        end
    endgenerate

    // Follow each read to its capture cycle
    reg         read_stage_valid;
    reg         read_stage_bank;
    reg         read_stage_start;
    reg         read_stage_end;
    reg  [4:0]  read_stage_bytes;
    reg         capture_bank;
    reg  [255:0] capture_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_stage_valid <= 1'b0;
            read_stage_bank <= 1'b0;
            read_stage_start <= 1'b0;
            read_stage_end <= 1'b0;
            read_stage_bytes <= 5'd0;
            drain_beat_valid <= 1'b0;
            capture_bank <= 1'b0;
            drain_beat_start <= 1'b0;
            drain_beat_end <= 1'b0;
            drain_beat_bytes <= 5'd0;
        end else begin
            read_stage_valid <= read_valid;
            read_stage_bank <= read_slot[6];
            read_stage_start <= read_start;
            read_stage_end <= read_end;
            read_stage_bytes <= read_end ? read_bytes : 5'd16;
            drain_beat_valid <= read_stage_valid;
            capture_bank <= read_stage_bank;
            drain_beat_start <= read_stage_start;
            drain_beat_end <= read_stage_end;
            drain_beat_bytes <= read_stage_bytes;
        end
    end

    // Capture each bank's read data straight into flops
    // A bank's clock runs only in the cycle after a read of that bank, which
    // is the only capture that drain_beat_data passes on.
    generate
        for (bank = 0; bank < 2; bank = bank + 1) begin : g_capture
            wire gated_clk;

            frx_clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (read_stage_valid && (read_stage_bank == bank)),
                .test_enable (test_enable),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk) begin
                capture_data[bank*128 +: 128] <= buffer_read_data[bank*128 +: 128];
            end
        end
    endgenerate

    assign drain_beat_data = capture_bank ? capture_data[255:128] : capture_data[127:0];

    // Check the pointers
    always @(posedge clk) begin
        if (rst_n)
            assert (!(store_valid && pending_full)) else $error("store list full");
        if (rst_n)
            assert (!(store_valid && !free_map[store_slot])) else $error("buffer slot allocated twice");
        if (rst_n)
            assert (!(entry_go && sequence_valid)) else $error("buffer read overlap");
    end

endmodule
