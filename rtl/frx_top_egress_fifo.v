// Egress FIFO and output register

module frx_top_egress_fifo (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,
    input  wire         write_valid,
    input  wire [127:0] write_data,
    input  wire         write_start,
    input  wire         write_end,
    input  wire [4:0]   write_bytes,
    input  wire         write_error,
    output wire         empty,
    output wire         take_ready,
    output wire         take_held,
    output reg  [127:0] egress_data,
    output reg          egress_valid,
    output reg          egress_start,
    output reg          egress_end,
    output reg  [4:0]   egress_bytes,
    output reg          egress_error,
    input  wire         egress_ready
);

    wire [127:0] entry_data [0:15];
    wire [7:0]   entry_flags [0:15];
    reg  [3:0]   write_pointer;
    reg  [3:0]   read_pointer;
    reg  [4:0]   count;

    wire [7:0]   head_flags = entry_flags[read_pointer];
    (* keep *) wire [127:0] head_data = entry_data[read_pointer];

    assign empty = (count == 5'd0);

    // Store beats in issue order, each entry on its own gated clock
    // write_valid opens the gates, so it must stay the output of a flop
    // (port_valid in the egress). Each entry is a register of its own rather
    // than a word of one array, since an array written under several clocks
    // stays a memory that the mutant prover cannot model.
    genvar entry_index;
    generate
        for (entry_index = 0; entry_index < 16; entry_index = entry_index + 1) begin : entry
            localparam [3:0] SLOT = entry_index;
            wire gated_clk;

            frx_clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (write_valid & (write_pointer == SLOT)),
                .test_enable (test_enable),
                .gated_clk   (gated_clk)
            );

            reg [127:0] data;
            reg [7:0]   flags;

            always @(posedge gated_clk) begin
                data <= write_data;
                flags <= {write_start, write_end, write_bytes, write_error};
            end

            assign entry_data[entry_index] = data;
            assign entry_flags[entry_index] = flags;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            write_pointer <= 4'd0;
        else if (write_valid)
            write_pointer <= write_pointer + 4'd1;
    end

    // Work out every next state for both levels of egress_ready
    // The output register loads straight from the pin, which arrives late in
    // the cycle, so the pin only picks one of two finished states at each
    // flop. The states are kept as nets, or synthesis folds the pin back into
    // the read multiplexer.
    assign take_ready = !empty;
    assign take_held = !egress_valid && !empty;

    wire [3:0] read_pointer_step = read_pointer + 4'd1;
    (* keep *) wire [3:0] read_pointer_ready = take_ready ? read_pointer_step : read_pointer;
    (* keep *) wire [3:0] read_pointer_held = take_held ? read_pointer_step : read_pointer;

    wire [4:0] count_kept = count + {4'd0, write_valid};
    wire [4:0] count_taken = count_kept - 5'd1;
    (* keep *) wire [4:0] count_ready = take_ready ? count_taken : count_kept;
    (* keep *) wire [4:0] count_held = take_held ? count_taken : count_kept;

    // Clear the flags with an empty FIFO, whose entry may never have been
    // written, so that no control output is unknown while valid is low.
    (* keep *) wire         fill_valid = !empty;
    (* keep *) wire         fill_start = head_flags[7] & !empty;
    (* keep *) wire         fill_end = head_flags[6] & !empty;
    (* keep *) wire [4:0]   fill_bytes = head_flags[5:1] & {5{!empty}};
    (* keep *) wire         fill_error = head_flags[0] & !empty;

    // Keep an offered beat until it is taken
    (* keep *) wire         held_valid = egress_valid | fill_valid;
    (* keep *) wire [127:0] held_data = egress_valid ? egress_data : head_data;
    (* keep *) wire         held_start = egress_valid ? egress_start : fill_start;
    (* keep *) wire         held_end = egress_valid ? egress_end : fill_end;
    (* keep *) wire [4:0]   held_bytes = egress_valid ? egress_bytes : fill_bytes;
    (* keep *) wire         held_error = egress_valid ? egress_error : fill_error;

    // Let egress_ready pick the next state
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer <= 4'd0;
            count <= 5'd0;
            egress_valid <= 1'b0;
            egress_data <= 128'd0;
            egress_start <= 1'b0;
            egress_end <= 1'b0;
            egress_bytes <= 5'd0;
            egress_error <= 1'b0;
        end else begin
            read_pointer <= egress_ready ? read_pointer_ready : read_pointer_held;
            count <= egress_ready ? count_ready : count_held;
            egress_valid <= egress_ready ? fill_valid : held_valid;
            egress_data <= egress_ready ? head_data : held_data;
            egress_start <= egress_ready ? fill_start : held_start;
            egress_end <= egress_ready ? fill_end : held_end;
            egress_bytes <= egress_ready ? fill_bytes : held_bytes;
            egress_error <= egress_ready ? fill_error : held_error;
        end
    end

    // Check the FIFO never overflows
    always @(posedge clk) begin
        if (rst_n)
            assert (!(write_valid && count == 5'd16)) else $error("egress FIFO written while full");
    end

endmodule
