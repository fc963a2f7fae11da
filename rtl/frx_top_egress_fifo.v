// Egress FIFO and output register

module frx_top_egress_fifo (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         write_valid,
    input  wire [127:0] write_data,
    input  wire         write_start,
    input  wire         write_end,
    input  wire [4:0]   write_bytes,
    input  wire         write_error,
    output wire         empty,
    output wire         take,
    output reg  [127:0] egress_data,
    output reg          egress_valid,
    output reg          egress_start,
    output reg          egress_end,
    output reg  [4:0]   egress_bytes,
    output reg          egress_error,
    input  wire         egress_ready
);

    reg  [127:0] entry_data [0:15];
    reg  [7:0]   entry_flags [0:15];
    reg  [3:0]   write_pointer;
    reg  [3:0]   read_pointer;
    reg  [4:0]   count;

    // The output register follows the raw egress_ready pin, so a beat on the
    // port is replaced only in the cycle it is taken.
    wire load = !egress_valid || egress_ready;
    wire [7:0] head_flags = entry_flags[read_pointer];

    assign empty = (count == 5'd0);
    assign take = load && !empty;

    // Store beats in issue order
    always @(posedge clk) begin
        if (write_valid) begin
            entry_data[write_pointer] <= write_data;
            entry_flags[write_pointer] <= {write_start, write_end, write_bytes, write_error};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 4'd0;
            read_pointer <= 4'd0;
            count <= 5'd0;
        end else begin
            if (write_valid)
                write_pointer <= write_pointer + 4'd1;
            if (take)
                read_pointer <= read_pointer + 4'd1;
            count <= count + {4'd0, write_valid} - {4'd0, take};
        end
    end

    // Load the output register
    // Clear the flags with an empty FIFO, whose entry may never have been
    // written, so that no control output is unknown while valid is low.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            egress_valid <= 1'b0;
            egress_data <= 128'd0;
            egress_start <= 1'b0;
            egress_end <= 1'b0;
            egress_bytes <= 5'd0;
            egress_error <= 1'b0;
        end else if (load) begin
            egress_valid <= !empty;
            egress_data <= entry_data[read_pointer];
            egress_start <= head_flags[7] & !empty;
            egress_end <= head_flags[6] & !empty;
            egress_bytes <= head_flags[5:1] & {5{!empty}};
            egress_error <= head_flags[0] & !empty;
        end
    end

    // Check the FIFO never overflows
    always @(posedge clk) begin
        if (rst_n)
            assert (!(write_valid && count == 5'd16)) else $error("egress FIFO written while full");
    end

endmodule
