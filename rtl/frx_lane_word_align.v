// Lane word aligner

module frx_lane_word_align (
    input  wire        clk,
    input  wire        reset_n,
    input  wire [31:0] rx_data,
    input  wire [3:0]  rx_k,
    input  wire        clear_alignment,
    output reg  [31:0] aligned_data,
    output reg  [3:0]  aligned_k,
    output reg         aligned_valid,
    output reg         alignment_loss
);

    reg [31:0] input_data;
    reg [3:0]  input_k;
    reg [31:0] previous_data;
    reg [3:0]  previous_k;

    reg        locked;
    reg [1:0]  lock_position;
    reg [1:0]  run_position;
    reg [1:0]  run_count;
    reg        loss_delayed;

    wire [3:0] comma;
    wire       comma_seen;
    reg  [1:0] comma_position;
    wire       run_match;
    wire       run_complete;
    wire       loss_event;

    // Register the PHY word
    always @(posedge clk) begin
        input_data <= rx_data;
        input_k <= rx_k;
        previous_data <= input_data;
        previous_k <= input_k;
    end

    // Find commas in each byte position
    genvar byte_index;
    generate
        for (byte_index = 0; byte_index < 4; byte_index = byte_index + 1) begin : detect
            wire [7:0] value = input_data[8*byte_index+7:8*byte_index];
            assign comma[byte_index] = input_k[byte_index] & ((value == 8'hBC) | (value == 8'h7C));
        end
    endgenerate

    assign comma_seen = |comma;

    // A word with two commas counts as one at the lower position.
    always @(*) begin
        if (comma[0])
            comma_position = 2'd0;
        else if (comma[1])
            comma_position = 2'd1;
        else if (comma[2])
            comma_position = 2'd2;
        else
            comma_position = 2'd3;
    end

    assign run_match = (run_count != 2'd0) & (comma_position == run_position);
    assign run_complete = run_match & (run_count == 2'd3);
    assign loss_event = ~clear_alignment & comma_seen & locked & (comma_position != lock_position) & run_complete;

    // Track runs of commas at one position
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            locked <= 1'b0;
            lock_position <= 2'd0;
            run_position <= 2'd0;
            run_count <= 2'd0;
        end else if (clear_alignment) begin
            locked <= 1'b0;
            run_count <= 2'd0;
        end else if (comma_seen) begin
            if (locked && comma_position == lock_position) begin
                run_count <= 2'd0;
            end else if (run_complete && locked) begin
                locked <= 1'b0;
                run_count <= 2'd0;
            end else if (run_complete) begin
                locked <= 1'b1;
                lock_position <= comma_position;
                run_count <= 2'd0;
            end else if (run_match) begin
                run_count <= run_count + 2'd1;
            end else begin
                run_position <= comma_position;
                run_count <= 2'd1;
            end
        end
    end

    // Hold the loss event for two cycles so that the core side samples it
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            loss_delayed <= 1'b0;
            alignment_loss <= 1'b0;
        end else begin
            loss_delayed <= loss_event;
            alignment_loss <= loss_event | loss_delayed;
        end
    end

    // Rotate the comma position to byte 0
    always @(posedge clk) begin
        case (lock_position)
            2'd0: begin
                aligned_data <= previous_data;
                aligned_k <= previous_k;
            end
            2'd1: begin
                aligned_data <= {input_data[7:0], previous_data[31:8]};
                aligned_k <= {input_k[0], previous_k[3:1]};
            end
            2'd2: begin
                aligned_data <= {input_data[15:0], previous_data[31:16]};
                aligned_k <= {input_k[1:0], previous_k[3:2]};
            end
            default: begin
                aligned_data <= {input_data[23:0], previous_data[31:24]};
                aligned_k <= {input_k[2:0], previous_k[3]};
            end
        endcase
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n)
            aligned_valid <= 1'b0;
        else
            aligned_valid <= locked & ~clear_alignment;
    end

endmodule
