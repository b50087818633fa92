// Event counters

module dma_counters #(
    parameter WINDOWS = 8
) (
    input  wire               clk,
    input  wire               rst,
    input  wire               scan_en,

    input  wire               accept,
    input  wire               sent,
    input  wire [1:0]         ack_drop_count,
    input  wire [WINDOWS-1:0] failover_event,
    input  wire               bad_write,
    input  wire [3:0]         corrected_count,

    output reg  [31:0]        lines_in,
    output reg  [31:0]        lines_replayed,
    output reg  [31:0]        acks_dropped,
    output reg  [31:0]        failovers,
    output reg  [31:0]        bad_writes,
    output reg  [31:0]        ecc_corrected
);

    reg       accept_held;
    reg       sent_held;
    reg [1:0] ack_drop_held;
    reg [3:0] failover_held;
    reg       bad_write_held;
    reg [3:0] corrected_held;

    // Count failovers in this cycle
    reg [3:0] failover_sum;
    integer window;
    always @(*) begin
        failover_sum = 4'd0;
        for (window = 0; window < WINDOWS; window = window + 1) begin
            failover_sum = failover_sum + {3'd0, failover_event[window]};
        end
    end

    // Register increments
    always @(posedge clk) begin
        if (rst) begin
            accept_held    <= 1'b0;
            sent_held      <= 1'b0;
            ack_drop_held  <= 2'd0;
            failover_held  <= 4'd0;
            bad_write_held <= 1'b0;
            corrected_held <= 4'd0;
        end else begin
            accept_held    <= accept;
            sent_held      <= sent;
            ack_drop_held  <= ack_drop_count;
            failover_held  <= failover_sum;
            bad_write_held <= bad_write;
            corrected_held <= corrected_count;
        end
    end

    // Run the counters' clock only in cycles that add
    wire count_enable;
    wire gated_clk;

    assign count_enable = rst | accept_held | sent_held | (|ack_drop_held) | (|failover_held) | bad_write_held |
                          (|corrected_held);

    dma_clock_gate u_gate (
        .clk         (clk),
        .enable      (count_enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // Add
    always @(posedge gated_clk) begin
        if (rst) begin
            lines_in       <= 32'd0;
            lines_replayed <= 32'd0;
            acks_dropped   <= 32'd0;
            failovers      <= 32'd0;
            bad_writes     <= 32'd0;
            ecc_corrected  <= 32'd0;
        end else begin
            if (accept_held) begin
                lines_in <= lines_in + 32'd1;
            end
            if (sent_held) begin
                lines_replayed <= lines_replayed + 32'd1;
            end
            if (ack_drop_held != 2'd0) begin
                acks_dropped <= acks_dropped + {30'd0, ack_drop_held};
            end
            if (failover_held != 4'd0) begin
                failovers <= failovers + {28'd0, failover_held};
            end
            if (bad_write_held) begin
                bad_writes <= bad_writes + 32'd1;
            end
            if (corrected_held != 4'd0) begin
                ecc_corrected <= ecc_corrected + {28'd0, corrected_held};
            end
        end
    end

endmodule
