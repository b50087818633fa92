// Free line map

module dma_free_map (
    input  wire       clk,
    input  wire       rst,
    input  wire       scan_en,
    input  wire       take,
    input  wire       return_valid,
    input  wire [7:0] return_line,
    output reg        line_valid,
    output reg  [7:0] line,
    output reg  [8:0] free_count
);

    integer k;
    integer b;

    reg  [255:0] free;
    reg  [15:0]  first_valid;
    reg  [63:0]  first_index;
    reg  [15:0]  second_valid;
    reg  [63:0]  second_index;
    reg          last_valid;
    reg  [7:0]   last_line;

    // Run the map's clock only while it can change
    // A take, a return or a pick changes the vector, the prefetched line or the count at this edge, and
    // the stage registers follow the vector one edge later.
    wire pick;
    reg  settle;
    wire enable;
    wire gated_clk;

    always @(posedge clk) begin
        settle <= rst | take | return_valid | pick;
    end

    assign enable = rst | take | return_valid | pick | settle;

    dma_clock_gate u_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // Stage 1: lowest two free lines of every group of 16
    reg  [15:0]  group_free;
    reg  [15:0]  group_rest;
    reg  [15:0]  next_first_valid;
    reg  [63:0]  next_first_index;
    reg  [15:0]  next_second_valid;
    reg  [63:0]  next_second_index;

    always @* begin
        next_first_index  = 64'd0;
        next_second_index = 64'd0;
        for (k = 0; k < 16; k = k + 1) begin
            group_free           = free[16*k +: 16];
            group_rest           = group_free & (group_free - 16'd1);
            next_first_valid[k]  = |group_free;
            next_second_valid[k] = |group_rest;
            for (b = 15; b >= 0; b = b - 1) begin
                if (group_free[b]) begin
                    next_first_index[4*k +: 4] = b[3:0];
                end
                if (group_rest[b]) begin
                    next_second_index[4*k +: 4] = b[3:0];
                end
            end
        end
    end

    always @(posedge gated_clk) begin
        if (rst) begin
            first_valid  <= 16'd0;
            second_valid <= 16'd0;
        end else begin
            first_valid  <= next_first_valid;
            second_valid <= next_second_valid;
        end
    end

    always @(posedge gated_clk) begin
        first_index  <= next_first_index;
        second_index <= next_second_index;
    end

    // Stage 2: lowest group, skipping the line taken at the last edge
    reg  [15:0] candidate_valid;
    reg  [63:0] candidate_index;
    reg  [3:0]  pick_group;
    reg         skip;
    wire        pick_any;
    wire [7:0]  pick_line;

    always @* begin
        pick_group = 4'd0;
        for (k = 0; k < 16; k = k + 1) begin
            skip = last_valid & (last_line == {k[3:0], first_index[4*k +: 4]});
            candidate_valid[k]       = skip ? second_valid[k] : first_valid[k];
            candidate_index[4*k +: 4] = skip ? second_index[4*k +: 4] : first_index[4*k +: 4];
        end
        for (k = 15; k >= 0; k = k - 1) begin
            if (candidate_valid[k]) begin
                pick_group = k[3:0];
            end
        end
    end

    assign pick_any  = |candidate_valid;
    assign pick_line = {pick_group, candidate_index[4*pick_group +: 4]};
    assign pick      = pick_any & (~line_valid | take);

    // Free vector: clear the picked line, set the returned one
    reg [255:0] clear_line;
    reg [255:0] set_line;

    always @* begin
        for (k = 0; k < 256; k = k + 1) begin
            clear_line[k] = pick & (pick_line == k[7:0]);
            set_line[k]   = return_valid & (return_line == k[7:0]);
        end
    end

    always @(posedge gated_clk) begin
        if (rst) begin
            free <= {256{1'b1}};
        end else begin
            free <= (free & ~clear_line) | set_line;
        end
    end

    // Prefetched line and count of lines not held by a write
    always @(posedge gated_clk) begin
        if (rst) begin
            line_valid <= 1'b0;
            last_valid <= 1'b0;
            free_count <= 9'd256;
        end else begin
            line_valid <= pick | (line_valid & ~take);
            last_valid <= pick;
            free_count <= free_count + {8'd0, return_valid} - {8'd0, take};
        end
    end

    always @(posedge gated_clk) begin
        if (rst) begin
            line      <= 8'd0;
            last_line <= 8'd0;
        end else if (pick) begin
            line      <= pick_line;
            last_line <= pick_line;
        end
    end

endmodule
