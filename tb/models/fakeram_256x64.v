// Single-port RAM model, 256 x 64, with error injection and access checks

// Bench state that the model reads. It stands in this file because a model can't name the testbench's
// modules, and every build of the model then has it. Both flags stay 0 under a bench that sets neither.
package dma_bench_pkg;

    // No write, read or replay can be in flight, so no macro may be enabled
    bit engine_idle = 1'b0;

    // The power-up reset has acted, so writes from here on follow the free map
    bit lines_tracked = 1'b0;

endpackage

module fakeram_256x64 (
    output reg [63:0] rd_out,
    input  wire [7:0] addr_in,
    input  wire       we_in,
    input  wire [63:0] wd_in,
    input  wire       clk,
    input  wire       ce_in
);

    // A word whose upper 40 bits hold this mark is stored with bit wd_in[5:0] inverted, and also bit
    // wd_in[13:8] when wd_in[16] is set. Only the testbench writes the mark, so the hook works the same
    // in RTL and in netlists, where the macro instances have other names.
    localparam [39:0] ERROR_MARK = 40'hECC0DDBEEF;

    reg [63:0]  mem [0:255];
    reg [63:0]  flips;
    reg [255:0] written;
    integer     lowest_unwritten;
    integer     j;

    initial begin
        written = 256'd0;
        lowest_unwritten = 0;
    end

    always @(*) begin
        flips = 64'd0;
        if (wd_in[63:24] == ERROR_MARK) begin
            flips[wd_in[5:0]] = 1'b1;
            if (wd_in[16])
                flips[wd_in[13:8]] = ~flips[wd_in[13:8]];
        end
    end

    // Read the old word on a write, and corrupt the whole array on an unknown enable or address
    always @(posedge clk) begin
        if (ce_in) begin
            if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
                for (j = 0; j < 256; j = j + 1)
                    mem[j] <= 64'bx;
                $display("warning: ce_in=1, we_in is %b, addr_in = %x in fakeram_256x64", we_in, addr_in);
            end else if (we_in) begin
                mem[addr_in] <= wd_in ^ flips;
            end
            rd_out <= mem[addr_in];
        end else begin
            rd_out <= 64'bx;
        end
    end

    // Check that an idle engine keeps the macro disabled
    always @(posedge clk) begin
        if (dma_bench_pkg::engine_idle && ce_in !== 1'b0)
            $error("fakeram_256x64 %m: ce_in is %b while the engine is idle", ce_in);
    end

    // Check that each bank's free map gives its lowest free line
    // A line is picked only while every lower line is in use, so a write never reaches a line above the
    // lowest one not yet written since the power-up reset. A line lost from the map leaves such a gap.
    always @(posedge clk) begin
        if (!dma_bench_pkg::lines_tracked) begin
            written = 256'd0;
            lowest_unwritten = 0;
        end else if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
            if (addr_in > lowest_unwritten)
                $error("fakeram_256x64 %m: line %0d written while line %0d never was", addr_in,
                       lowest_unwritten);
            written[addr_in] = 1'b1;
            while (lowest_unwritten < 256 && written[lowest_unwritten])
                lowest_unwritten = lowest_unwritten + 1;
        end
    end

endmodule
