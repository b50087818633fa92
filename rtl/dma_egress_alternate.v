// Alternate egress

module dma_egress_alternate #(
    parameter WINDOWS = 8
) (
    input  wire                   clk,
    input  wire                   rst,
    input  wire                   scan_en,

    input  wire [64*WINDOWS-1:0]  offsets,

    input  wire                   rd_valid,
    input  wire                   access_valid,
    input  wire                   sram_valid,
    input  wire                   read_valid,
    input  wire [3:0]             read_window,
    input  wire [7:0]             read_epoch,
    input  wire [511:0]           read_data,
    input  wire [63:0]            read_check,
    input  wire [127:0]           read_descriptor,
    input  wire [3:0]             generation,

    output reg                    ae_valid,
    input  wire                   ae_ready,
    output reg  [127:0]           ae_header,
    output reg  [511:0]           ae_data,

    output reg                    ae_room,
    output wire                   sent,
    output wire [3:0]             corrected_count
);

    localparam DEPTH = 16;

    // Buffered header: addr, len, window, epoch, seq, tag, poison
    localparam HEADER_BITS = 120;

    reg                    syndrome_valid;
    reg  [3:0]             syndrome_window;
    reg  [7:0]             syndrome_epoch;
    reg  [63:0]            syndrome_addr;
    reg  [6:0]             syndrome_len;
    reg  [15:0]            syndrome_seq;
    reg  [19:0]            syndrome_tag;
    reg  [63:0]            syndrome_offset;

    reg                    correct_valid;
    reg  [HEADER_BITS-2:0] correct_header;
    wire [511:0]           correct_data;
    wire [7:0]             lane_corrected;
    wire [7:0]             lane_uncorrectable;

    reg  [HEADER_BITS-1:0] store_header [0:DEPTH-1];
    reg  [511:0]           store_data   [0:DEPTH-1];
    reg  [3:0]             write_pointer;
    reg  [3:0]             read_pointer;
    reg  [4:0]             count;

    assign sent = ae_valid & ae_ready;

    // Gate the pipeline and buffer while nothing moves
    wire gated_clk;
    // Keep the clock on while a line is offered, so that ae_ready reaches only flops and not the root gate,
    // whose early clock would leave the port's input budget no time
    dma_clock_gate u_gate (
        .clk         (clk),
        .enable      (rst | rd_valid | access_valid | sram_valid | read_valid | syndrome_valid | correct_valid | ae_valid),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // Select the window's offset among the windows that exist
    reg [63:0] read_offset;
    integer window;
    always @(*) begin
        read_offset = 64'd0;
        for (window = 0; window < WINDOWS; window = window + 1) begin
            if ({28'd0, read_window} == window) begin
                read_offset = offsets[64 * window +: 64];
            end
        end
    end

    // Syndrome stage
    always @(posedge gated_clk) begin
        if (rst) begin
            syndrome_valid <= 1'b0;
        end else begin
            syndrome_valid <= read_valid;
        end
    end

    always @(posedge gated_clk) begin
        if (read_valid) begin
            syndrome_window <= read_window;
            syndrome_epoch  <= read_epoch;
            syndrome_addr   <= read_descriptor[63:0];
            syndrome_len    <= read_descriptor[70:64];
            syndrome_seq    <= read_descriptor[90:75];
            syndrome_tag    <= read_descriptor[119:100];
            syndrome_offset <= read_offset;
        end
    end

    // Correct every lane
    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : gen_lane
            dma_secded_decode u_decode (
                .clk             (gated_clk),
                .syndrome_enable (read_valid),
                .correct_enable  (syndrome_valid),
                .data_in         (read_data[64 * lane +: 64]),
                .check_in        (read_check[8 * lane +: 8]),
                .data_out        (correct_data[64 * lane +: 64]),
                .corrected       (lane_corrected[lane]),
                .uncorrectable   (lane_uncorrectable[lane])
            );
        end
    endgenerate

    // Translate the address
    always @(posedge gated_clk) begin
        if (rst) begin
            correct_valid <= 1'b0;
        end else begin
            correct_valid <= syndrome_valid;
        end
    end

    always @(posedge gated_clk) begin
        if (syndrome_valid) begin
            correct_header <= {syndrome_tag, syndrome_seq, syndrome_epoch, syndrome_window, syndrome_len,
                               syndrome_addr + syndrome_offset};
        end
    end

    wire [HEADER_BITS-1:0] correct_entry = {|lane_uncorrectable, correct_header};

    // Count corrected lanes of the line in this stage
    reg [3:0] lane_sum;
    integer index;
    always @(*) begin
        lane_sum = 4'd0;
        for (index = 0; index < 8; index = index + 1) begin
            lane_sum = lane_sum + {3'd0, lane_corrected[index]};
        end
    end

    assign corrected_count = correct_valid ? lane_sum : 4'd0;

    // Buffer moves; a line goes straight to the output while the buffer is empty
    wire output_load  = ~ae_valid | ae_ready;
    wire store_empty  = (count == 5'd0);
    wire from_store   = output_load & ~store_empty;
    wire from_correct = output_load & store_empty & correct_valid;
    wire push         = correct_valid & ~from_correct;
    wire [4:0] count_next = count + {4'd0, push} - {4'd0, from_store};

    // Write every corrected line into the free entry at the write pointer, which moves only for a line that
    // stays. A line that goes straight to the output leaves a copy that nothing reads, and ae_ready reaches
    // none of the store's enables.
    always @(posedge gated_clk) begin
        if (correct_valid) begin
            store_header[write_pointer] <= correct_entry;
            store_data[write_pointer]   <= correct_data;
        end
    end

    always @(posedge gated_clk) begin
        if (rst) begin
            write_pointer <= 4'd0;
            read_pointer  <= 4'd0;
            count         <= 5'd0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 4'd1;
            end
            if (from_store) begin
                read_pointer <= read_pointer + 4'd1;
            end
            count <= count_next;
        end
    end

    // Output register
    // Select the next line by the store's state alone. While the register loads, from_store equals
    // ~store_empty, so ae_ready is left to drive only the load enable of the 640 flops.
    wire [HEADER_BITS-1:0] next_entry = store_empty ? correct_entry : store_header[read_pointer];
    wire [511:0]           next_data  = store_empty ? correct_data : store_data[read_pointer];

    always @(posedge gated_clk) begin
        if (rst) begin
            ae_valid <= 1'b0;
        end else if (output_load) begin
            ae_valid <= ~store_empty | correct_valid;
        end
    end

    always @(posedge gated_clk) begin
        if (from_store | from_correct) begin
            ae_header <= {3'd0, generation, next_entry[119], next_entry[118:99], next_entry[98:83], next_entry[82:75],
                          next_entry[74:71], 1'b1, next_entry[70:64], next_entry[63:0]};
            ae_data   <= next_data;
        end
    end

    // Keep room for every read that the reader may start before it sees this flop
    // Both outcomes are formed ahead of ae_ready, which then only selects one, because the port's input
    // budget leaves no time for the count arithmetic behind it.
    wire [2:0] in_flight_next = {2'd0, rd_valid} + {2'd0, access_valid} + {2'd0, sram_valid} +
                                {2'd0, read_valid} + {2'd0, syndrome_valid};
    wire [4:0] count_drain    = count + {4'd0, correct_valid & ~store_empty} - {4'd0, ~store_empty};
    wire [4:0] count_hold     = count + {4'd0, correct_valid};
    wire       room_drain     = ({1'b0, count_drain} + {3'd0, in_flight_next}) <= 6'd10;
    wire       room_hold      = ({1'b0, count_hold} + {3'd0, in_flight_next}) <= 6'd10;

    always @(posedge gated_clk) begin
        if (rst) begin
            ae_room <= 1'b1;
        end else begin
            ae_room <= output_load ? room_drain : room_hold;
        end
    end

endmodule
