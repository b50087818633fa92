// Acknowledgment decode

module dma_ack_decode #(
    parameter       WINDOWS    = 8,
    parameter [0:0] STREAM_ALT = 1'b0
) (
    input  wire                  clk,
    input  wire                  rst,
    input  wire                  ack_ready,
    input  wire                  ack_valid,
    input  wire [63:0]           ack,
    input  wire [WINDOWS*16-1:0] oldest_seq,
    input  wire [WINDOWS*8-1:0]  count,
    input  wire [WINDOWS*8-1:0]  epoch,
    input  wire [WINDOWS-1:0]    path_alt,
    input  wire [3:0]            generation,
    output wire                  apply,
    output reg  [3:0]            window,
    output reg                   flush,
    output reg  [127:0]          mask,
    output reg  [8:0]            seq,
    output wire                  drop
);

    integer k;
    integer s;

    // Boundary flops
    reg        in_valid;
    reg [15:0] in_seq;
    reg [7:0]  in_bitmap;
    reg        in_flush;
    reg [3:0]  in_window;
    reg [7:0]  in_epoch;
    reg [3:0]  in_generation;

    always @(posedge clk) begin
        if (rst) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= ack_valid & ack_ready;
        end
    end

    always @(posedge clk) begin
        if (ack_valid & ack_ready) begin
            in_seq    <= ack[15:0];
            in_bitmap <= ack[23:16];
            in_flush  <= ack[24];
            in_window <= ack[31:28];
            in_epoch  <= ack[39:32];
            in_generation <= ack[43:40];
        end
    end

    // Select the state of the named window
    reg [15:0] window_oldest;
    reg [7:0]  window_count;
    reg [7:0]  window_epoch;
    reg        window_alt;
    reg        window_known;

    always @* begin
        window_oldest = 16'd0;
        window_count  = 8'd0;
        window_epoch  = 8'd0;
        window_alt    = 1'b0;
        window_known  = 1'b0;
        for (k = 0; k < WINDOWS; k = k + 1) begin
            if (in_window == k[3:0]) begin
                window_oldest = window_oldest | oldest_seq[16*k +: 16];
                window_count  = window_count | count[8*k +: 8];
                window_epoch  = window_epoch | epoch[8*k +: 8];
                window_alt    = window_alt | path_alt[k];
                window_known  = 1'b1;
            end
        end
    end

    // Check every bitmap sequence against the outstanding range
    reg [15:0] offset;
    reg [7:0]  hit;
    reg [15:0] flush_offset;
    reg        flush_inside;

    always @* begin
        for (k = 0; k < 8; k = k + 1) begin
            offset = in_seq + k[15:0] - window_oldest;
            hit[k] = in_bitmap[k] & (offset < {8'd0, window_count});
        end
        flush_offset = in_seq - window_oldest;
        flush_inside = (flush_offset <= {8'd0, window_count});
    end

    // Expand the hits into slot positions
    reg [127:0] seq_slot;
    reg [127:0] slot_mask;

    always @* begin
        seq_slot = 128'd1 << in_seq[6:0];
        for (s = 0; s < 128; s = s + 1) begin
            slot_mask[s] = 1'b0;
            for (k = 0; k < 8; k = k + 1) begin
                slot_mask[s] = slot_mask[s] | (hit[k] & seq_slot[(s - k) & 127]);
            end
        end
    end

    wire decode_ok;

    assign decode_ok = window_known &
                       (window_alt == STREAM_ALT) &
                       (window_epoch == in_epoch) &
                       (in_generation == generation) &
                       (in_flush ? flush_inside : (|hit));

    // Decode stage registers
    reg       decoded_valid;
    reg       decoded_ok;
    reg [7:0] decoded_epoch;

    always @(posedge clk) begin
        if (rst) begin
            decoded_valid <= 1'b0;
            decoded_ok    <= 1'b0;
        end else begin
            decoded_valid <= in_valid;
            decoded_ok    <= in_valid & decode_ok;
        end
    end

    always @(posedge clk) begin
        if (in_valid) begin
            window        <= in_window;
            flush         <= in_flush;
            mask          <= in_flush ? 128'd0 : slot_mask;
            seq           <= in_seq[8:0];
            decoded_epoch <= in_epoch;
        end
    end

    // Compare epoch and path again against the values in force now
    reg [7:0] current_epoch;
    reg       current_alt;
    reg       current_known;

    always @* begin
        current_epoch = 8'd0;
        current_alt   = 1'b0;
        current_known = 1'b0;
        for (k = 0; k < WINDOWS; k = k + 1) begin
            if (window == k[3:0]) begin
                current_epoch = current_epoch | epoch[8*k +: 8];
                current_alt   = current_alt | path_alt[k];
                current_known = 1'b1;
            end
        end
    end

    wire still_current;

    assign still_current = current_known & (current_alt == STREAM_ALT) & (current_epoch == decoded_epoch);
    assign apply         = decoded_ok & still_current;
    assign drop          = decoded_valid & ~apply;

endmodule
