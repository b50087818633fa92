// Single-port RAM model, 256 x 64, with error injection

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

    reg [63:0] mem [0:255];
    reg [63:0] flips;
    integer    j;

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

endmodule
