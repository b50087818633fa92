// Single-port RAM model, 256 x 128

module fakeram_256x128 (
    output reg [127:0] rd_out,
    input  wire [7:0]  addr_in,
    input  wire        we_in,
    input  wire [127:0] wd_in,
    input  wire        clk,
    input  wire        ce_in
);

    reg [127:0] mem [0:255];
    integer     j;

    // Read the old word on a write, and corrupt the whole array on an unknown enable or address
    always @(posedge clk) begin
        if (ce_in) begin
            if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
                for (j = 0; j < 256; j = j + 1)
                    mem[j] <= 128'bx;
                $display("warning: ce_in=1, we_in is %b, addr_in = %x in fakeram_256x128", we_in, addr_in);
            end else if (we_in) begin
                mem[addr_in] <= wd_in;
            end
            rd_out <= mem[addr_in];
        end else begin
            rd_out <= 128'bx;
        end
    end

endmodule
