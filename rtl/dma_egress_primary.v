// Primary egress buffer

module dma_egress_primary (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire         push,
    input  wire [63:0]  push_addr,
    input  wire [6:0]   push_len,
    input  wire [3:0]   push_window,
    input  wire [7:0]   push_epoch,
    input  wire [15:0]  push_seq,
    input  wire [19:0]  push_tag,
    input  wire [511:0] push_data,
    input  wire [3:0]   generation,
    output reg          pe_space,

    output reg          pe_valid,
    input  wire         pe_ready,
    output reg  [127:0] pe_header,
    output reg  [511:0] pe_data
);

    // Three lines wait behind the output register
    localparam DEPTH = 3;

    // Buffered header: addr, len, window, epoch, seq, tag
    localparam HEADER_BITS = 119;

    reg  [HEADER_BITS-1:0] store_header [0:DEPTH-1];
    reg  [511:0]           store_data   [0:DEPTH-1];
    reg  [1:0]             write_pointer;
    reg  [1:0]             read_pointer;
    reg  [1:0]             count;

    // Gate the buffer while nothing enters or leaves
    wire gated_clk;
    dma_clock_gate u_gate (
        .clk         (clk),
        .enable      (rst | push | pe_valid),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    wire [HEADER_BITS-1:0] push_entry = {push_tag, push_seq, push_epoch, push_window, push_len, push_addr};

    // Buffer moves; a line goes straight to the output while the buffer is empty
    wire output_load = ~pe_valid | pe_ready;
    wire store_empty = (count == 2'd0);
    wire from_store  = output_load & ~store_empty;
    wire from_push   = output_load & store_empty & push;
    wire store_push  = push & ~from_push;
    wire [1:0] count_next = count + {1'b0, store_push} - {1'b0, from_store};
    wire valid_next  = output_load ? (~store_empty | push) : pe_valid;

    // Write every push into the free entry at the write pointer, which moves only for a line that stays.
    // A line that goes straight to the output leaves a copy that nothing reads, and pe_ready reaches none
    // of the store's enables.
    always @(posedge gated_clk) begin
        if (push) begin
            store_header[write_pointer] <= push_entry;
            store_data[write_pointer]   <= push_data;
        end
    end

    always @(posedge gated_clk) begin
        if (rst) begin
            write_pointer <= 2'd0;
            read_pointer  <= 2'd0;
            count         <= 2'd0;
        end else begin
            if (store_push) begin
                write_pointer <= (write_pointer == DEPTH - 1) ? 2'd0 : write_pointer + 2'd1;
            end
            if (from_store) begin
                read_pointer <= (read_pointer == DEPTH - 1) ? 2'd0 : read_pointer + 2'd1;
            end
            count <= count_next;
        end
    end

    // Output register
    // Select the head entry without reading past the three-entry store
    wire [HEADER_BITS-1:0] head_entry = (read_pointer == 2'd0) ? store_header[0] :
                                        (read_pointer == 2'd1) ? store_header[1] : store_header[2];
    wire [511:0]           head_data  = (read_pointer == 2'd0) ? store_data[0] :
                                        (read_pointer == 2'd1) ? store_data[1] : store_data[2];

    // Select the next line by the store's state alone. While the register loads, from_store equals
    // ~store_empty, so pe_ready is left to drive only the load enable of the 640 flops.
    wire [HEADER_BITS-1:0] next_entry = store_empty ? push_entry : head_entry;
    wire [511:0]           next_data  = store_empty ? push_data : head_data;

    always @(posedge gated_clk) begin
        if (rst) begin
            pe_valid <= 1'b0;
        end else begin
            pe_valid <= valid_next;
        end
    end

    always @(posedge gated_clk) begin
        if (from_store | from_push) begin
            pe_header <= {3'd0, generation, 1'b0, next_entry[118:99], next_entry[98:83], next_entry[82:75],
                          next_entry[74:71], 1'b0, next_entry[70:64], next_entry[63:0]};
            pe_data   <= next_data;
        end
    end

    // Accept a push at the next edge only if a place is free whether or not the output drains
    always @(posedge gated_clk) begin
        if (rst) begin
            pe_space <= 1'b1;
        end else begin
            pe_space <= ({1'b0, count_next} + {2'd0, valid_next}) < 3'd4;
        end
    end

endmodule
