// Lane header and cell CRC check

module frx_lane_crc_check (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        word_valid,
    input  wire [3:0]  word_index,
    input  wire [31:0] word_data,
    input  wire [3:0]  word_k,
    input  wire        word_idle,
    output reg         status_valid,
    output reg  [1:0]  status_kind
);

    localparam [1:0] KIND_IDLE = 2'd0;
    localparam [1:0] KIND_GOOD = 2'd1;
    localparam [1:0] KIND_HEADER_ERROR = 2'd2;
    localparam [1:0] KIND_CELL_ERROR = 2'd3;

    reg [7:0]  header_crc;
    reg        header_good;
    reg [31:0] cell_crc;
    reg [31:0] cell_crc_expected;
    reg        k_seen;
    reg        slot_idle;
    reg        last_word;

    wire       payload_good;

    // CRC-8, polynomial 0x07, one byte most significant bit first
    function [7:0] crc8_byte;
        input [7:0] crc;
        input [7:0] data_byte;
        integer bit_index;
        reg [7:0] value;
        reg feedback;
        begin
            value = crc;
            for (bit_index = 7; bit_index >= 0; bit_index = bit_index - 1) begin
                feedback = value[7] ^ data_byte[bit_index];
                value = {value[6:0], 1'b0} ^ {5'd0, feedback, feedback, feedback};
            end
            crc8_byte = value;
        end
    endfunction

    // CRC-32 in reflected form, so that byte 0 of the word enters first,
    // least significant bit first.
    function [31:0] crc32_word;
        input [31:0] crc;
        input [31:0] data_word;
        integer bit_index;
        reg [31:0] value;
        begin
            value = crc ^ data_word;
            for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1)
                value = (value >> 1) ^ (value[0] ? 32'hEDB88320 : 32'h00000000);
            crc32_word = value;
        end
    endfunction

    // Run both CRCs over the slot words
    always @(posedge clk) begin
        if (word_valid) begin
            case (word_index)
                4'd0: begin
                    header_crc <= crc8_byte(crc8_byte(crc8_byte(crc8_byte(8'h00, word_data[7:0]), word_data[15:8]), word_data[23:16]), word_data[31:24]);
                    cell_crc <= 32'hFFFFFFFF;
                    cell_crc_expected[7:0] <= word_data[31:24];
                    k_seen <= |word_k;
                    slot_idle <= word_idle;
                end
                4'd1: begin
                    header_good <= crc8_byte(crc8_byte(crc8_byte(header_crc, word_data[7:0]), word_data[15:8]), word_data[23:16]) == word_data[31:24];
                    cell_crc_expected[31:8] <= word_data[23:0];
                    k_seen <= k_seen | (|word_k);
                end
                default: begin
                    cell_crc <= crc32_word(cell_crc, word_data);
                    k_seen <= k_seen | (|word_k);
                end
            endcase
        end
    end

    // Judge the slot one cycle after its last word
    assign payload_good = (~cell_crc == cell_crc_expected) & ~k_seen;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            last_word <= 1'b0;
            status_valid <= 1'b0;
        end else begin
            last_word <= word_valid & (word_index == 4'd15);
            status_valid <= last_word;
        end
    end

    always @(posedge clk) begin
        if (last_word) begin
            if (slot_idle)
                status_kind <= KIND_IDLE;
            else if (!header_good)
                status_kind <= KIND_HEADER_ERROR;
            else if (payload_good)
                status_kind <= KIND_GOOD;
            else
                status_kind <= KIND_CELL_ERROR;
        end
    end

endmodule
