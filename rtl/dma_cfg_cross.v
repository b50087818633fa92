// Configuration crossing, fabric to core

module dma_cfg_cross #(
    parameter WINDOWS = 8
) (
    // fabric side
    input  wire                  hclk,
    input  wire                  hrst,
    input  wire                  core_reset_seen,
    input  wire [64*WINDOWS-1:0] committed,
    input  wire                  commit_pending,
    input  wire [WINDOWS-1:0]    return_staged,
    input  wire                  status_ready,
    input  wire [3:0]            status_generation,
    output reg  [3:0]            generation,
    output wire                  launch,
    output wire                  delivered,
    output wire                  busy,

    // core side
    input  wire                  clk,
    input  wire                  rst,
    output reg  [64*WINDOWS-1:0] offsets,
    output reg  [WINDOWS-1:0]    return_req,
    output reg  [3:0]            core_generation,
    output reg                   cfg_ready
);

    reg                  request;
    reg [64*WINDOWS-1:0] held_offsets;
    reg                  held_offsets_valid;
    reg [WINDOWS-1:0]    held_return;
    reg [3:0]            held_generation;
    reg                  core_fresh;

    wire acknowledge_seen;
    wire need_seen;

    // Fabric: start a transfer for a commit, a return request or a core that lost its copy
    wire idle = ~request & ~acknowledge_seen;
    assign launch    = idle & ~core_reset_seen & (commit_pending | need_seen | (|return_staged));
    assign delivered = request & acknowledge_seen & ~core_reset_seen;
    assign busy      = ~idle | need_seen;

    always @(posedge hclk) begin
        if (hrst) begin
            request <= 1'b0;
        end else if (core_reset_seen) begin
            request <= 1'b0;
        end else if (launch) begin
            request <= 1'b1;
        end else if (request & acknowledge_seen) begin
            request <= 1'b0;
        end
    end

    // Advance the generation for the first delivery after a core reset
    // A core that has been in reset gets a new generation, so acknowledgments of its earlier lines no longer
    // match. After a fabric reset alone the value comes back from the core's status copy.
    wire       advance = core_fresh | need_seen;
    wire [3:0] generation_next = generation + 4'd1;

    always @(posedge hclk) begin
        if (hrst) begin
            core_fresh <= 1'b0;
            generation <= 4'd0;
        end else begin
            if (core_reset_seen) begin
                core_fresh <= 1'b1;
            end else if (launch) begin
                core_fresh <= 1'b0;
            end

            if (launch & advance) begin
                generation <= generation_next;
            end else if (status_ready) begin
                generation <= status_generation;
            end
        end
    end

    // Hold the transfer; the core may still sample it while the fabric resets
    always @(posedge hclk) begin
        if (launch) begin
            held_offsets       <= committed;
            held_offsets_valid <= commit_pending | need_seen;
            held_return        <= return_staged;
            held_generation    <= advance ? generation_next : generation;
        end
    end

    // Core: take the set on a new request
    wire request_seen;
    reg  acknowledge;

    dma_sync u_request_sync (
        .clk (clk),
        .rst (rst),
        .d   (request),
        .q   (request_seen)
    );

    reg  need;

    wire capture = request_seen & ~acknowledge;

    always @(posedge clk) begin
        if (rst) begin
            acknowledge <= 1'b0;
            cfg_ready   <= 1'b0;
            need        <= 1'b1;
            return_req  <= {WINDOWS{1'b0}};
        end else begin
            acknowledge <= request_seen;
            if (capture & held_offsets_valid) begin
                cfg_ready <= 1'b1;
                need      <= 1'b0;
            end
            return_req <= capture ? held_return : {WINDOWS{1'b0}};
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            offsets <= {64*WINDOWS{1'b0}};
        end else if (capture & held_offsets_valid) begin
            offsets <= held_offsets;
        end
    end

    // Take the generation only with the first set after reset
    always @(posedge clk) begin
        if (rst) begin
            core_generation <= 4'd0;
        end else if (capture & held_offsets_valid & ~cfg_ready) begin
            core_generation <= held_generation;
        end
    end

    // Return the handshake and the core's need for a copy
    dma_sync u_acknowledge_sync (
        .clk (hclk),
        .rst (hrst),
        .d   (acknowledge),
        .q   (acknowledge_seen)
    );

    dma_sync u_need_sync (
        .clk (hclk),
        .rst (1'b0),
        .d   (need),
        .q   (need_seen)
    );

endmodule
