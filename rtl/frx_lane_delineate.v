// Lane frame and slot delineation

module frx_lane_delineate (
    input  wire        clk,
    input  wire        reset_n,
    input  wire [31:0] aligned_data,
    input  wire [3:0]  aligned_k,
    input  wire        aligned_valid,
    output reg         clear_alignment,
    output reg         frame_locked,
    output reg         marker_loss,
    output reg         frame_start,
    output reg         word_valid,
    output reg  [3:0]  word_index,
    output reg  [5:0]  frame_slot,
    output reg  [31:0] word_data,
    output reg  [3:0]  word_k,
    output reg         word_idle
);

    localparam [31:0] MARKER_WORD = 32'hB5B5B57C;
    localparam [31:0] IDLE_WORD = 32'hB5B5B5BC;

    reg [9:0] word_count;
    reg       expect_marker;
    reg       wait_realign;
    reg       loss_delayed;

    wire is_marker;
    wire is_idle;
    wire accept_marker;
    wire missing_marker;
    wire early_marker;
    wire loss_event;

    // Decode the control words
    assign is_marker = (aligned_k == 4'b0001) & (aligned_data == MARKER_WORD);
    assign is_idle = (aligned_k == 4'b0001) & (aligned_data == IDLE_WORD);

    assign accept_marker = aligned_valid & ~wait_realign & is_marker & (~frame_locked | expect_marker);
    assign missing_marker = aligned_valid & frame_locked & expect_marker & ~is_marker;
    assign early_marker = aligned_valid & frame_locked & ~expect_marker & is_marker;
    assign loss_event = missing_marker | early_marker;

    // Count slots and words of the frame
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            frame_locked <= 1'b0;
            word_count <= 10'd0;
            expect_marker <= 1'b0;
            wait_realign <= 1'b0;
            clear_alignment <= 1'b0;
        end else begin
            clear_alignment <= loss_event;
            if (!aligned_valid)
                wait_realign <= 1'b0;
            if (!aligned_valid || loss_event) begin
                frame_locked <= 1'b0;
                expect_marker <= 1'b0;
            end
            if (loss_event)
                wait_realign <= 1'b1;
            if (accept_marker) begin
                frame_locked <= 1'b1;
                expect_marker <= 1'b0;
                word_count <= 10'd0;
            end else if (aligned_valid && frame_locked && !expect_marker && !is_marker) begin
                word_count <= word_count + 10'd1;
                if (word_count == 10'd1023)
                    expect_marker <= 1'b1;
            end
        end
    end

    // Hold the loss event for two cycles so that the core side samples it
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            loss_delayed <= 1'b0;
            marker_loss <= 1'b0;
        end else begin
            loss_delayed <= loss_event;
            marker_loss <= loss_event | loss_delayed;
        end
    end

    // Pass slot words on
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            frame_start <= 1'b0;
            word_valid <= 1'b0;
        end else begin
            frame_start <= accept_marker;
            word_valid <= aligned_valid & frame_locked & ~expect_marker & ~is_marker;
        end
    end

    always @(posedge clk) begin
        word_index <= word_count[3:0];
        frame_slot <= word_count[9:4];
        word_data <= aligned_data;
        word_k <= aligned_k;
        word_idle <= is_idle;
    end

endmodule
