// AHB-Lite register file

module dma_regs #(
    parameter WINDOWS = 8
) (
    input  wire                  hclk,
    input  wire                  rst,
    input  wire                  reset_early,
    input  wire                  scan_en,

    input  wire                  hsel,
    input  wire [11:0]           haddr,
    input  wire [1:0]            htrans,
    input  wire                  hwrite,
    input  wire                  hready,
    input  wire [31:0]           hwdata,
    output reg                   hreadyout,
    output reg                   hresp,
    output reg  [31:0]           hrdata,
    output reg                   irq,

    // configuration transfer
    input  wire                  core_reset_seen,
    output reg  [64*WINDOWS-1:0] committed,
    output reg                   commit_pending,
    output reg  [WINDOWS-1:0]    return_staged,
    input  wire                  launch,
    input  wire                  delivered,
    input  wire                  cfg_busy,

    // status copy and events from the core
    input  wire                  status_captured,
    input  wire [31:0]           lines_in,
    input  wire [31:0]           lines_replayed,
    input  wire [31:0]           acks_dropped,
    input  wire [31:0]           failovers,
    input  wire [31:0]           bad_writes,
    input  wire [31:0]           ecc_corrected,
    input  wire [WINDOWS-1:0]    path_alt,
    input  wire [WINDOWS-1:0]    return_pending,
    input  wire                  core_ready,
    input  wire [3:0]            generation,
    input  wire [3:0]            event_in
);

    localparam [9:0] WORD_ID             = 10'h000;
    localparam [9:0] WORD_STATUS         = 10'h001;
    localparam [9:0] WORD_COMMIT         = 10'h002;
    localparam [9:0] WORD_RETURN         = 10'h003;
    localparam [9:0] WORD_PATH           = 10'h004;
    localparam [9:0] WORD_IRQ_STATUS     = 10'h005;
    localparam [9:0] WORD_IRQ_ENABLE     = 10'h006;
    localparam [9:0] WORD_LINES_IN       = 10'h008;
    localparam [9:0] WORD_LINES_REPLAYED = 10'h009;
    localparam [9:0] WORD_ACKS_DROPPED   = 10'h00A;
    localparam [9:0] WORD_FAILOVERS      = 10'h00B;
    localparam [9:0] WORD_BAD_WRITES     = 10'h00C;
    localparam [9:0] WORD_ECC_CORRECTED  = 10'h00D;

    localparam [7:0]  WINDOW_COUNT = WINDOWS;
    localparam [31:0] ID_VALUE     = {16'h5E61, 8'h01, WINDOW_COUNT};

    reg [64*WINDOWS-1:0] staged;
    reg [3:0]            irq_enable;
    reg [3:0]            irq_status;
    reg [WINDOWS-1:0]    return_inflight;
    reg [1:0]            return_wait;

    reg                  data_active;
    reg                  data_write;
    reg [9:0]            data_word;

    wire reset_any = reset_early | rst;

    // Address phase
    wire start = hsel & hready & htrans[1];

    // A transfer taken while the fabric logic is in reset stays pending through its wait states. It is dropped only
    // while the core is in reset as well, which is the only state that clears the unknown data phase after power-up.
    always @(posedge hclk) begin
        if (hready) begin
            data_active <= start;
            data_write  <= hwrite;
            data_word   <= haddr[11:2];
        end else if (reset_any & core_reset_seen) begin
            data_active <= 1'b0;
        end
    end

    // Out of reset the target never inserts wait states
    always @(posedge hclk) begin
        hreadyout <= ~reset_any;
        hresp     <= 1'b0;
    end

    // Data phase write decode
    wire write_now = data_active & data_write & hreadyout;

    wire write_commit     = write_now & (data_word == WORD_COMMIT) & hwdata[0];
    wire write_return     = write_now & (data_word == WORD_RETURN);
    wire write_irq_status = write_now & (data_word == WORD_IRQ_STATUS);
    wire write_irq_enable = write_now & (data_word == WORD_IRQ_ENABLE);
    wire write_offset     = write_now & (data_word[9:6] == 4'h1) & (data_word[5:1] < WINDOWS);

    // Next values, also used for reads that directly follow a write
    reg [64*WINDOWS-1:0] staged_next;
    integer window;
    always @(*) begin
        staged_next = staged;
        for (window = 0; window < WINDOWS; window = window + 1) begin
            if (write_offset & ({27'd0, data_word[5:1]} == window)) begin
                if (data_word[0]) begin
                    staged_next[64 * window + 32 +: 32] = hwdata;
                end else begin
                    staged_next[64 * window +: 32] = hwdata;
                end
            end
        end
    end

    wire [3:0] irq_enable_next = write_irq_enable ? hwdata[3:0] : irq_enable;
    wire [3:0] irq_status_next = (irq_status & ~(write_irq_status ? hwdata[3:0] : 4'd0)) | event_in;

    // A return request for a core in reset is discarded, because a core reset puts every window on its primary path
    wire [WINDOWS-1:0] return_write = (write_return & ~core_reset_seen) ? hwdata[WINDOWS-1:0] : {WINDOWS{1'b0}};
    wire [WINDOWS-1:0] return_staged_next = (launch ? {WINDOWS{1'b0}} : return_staged) | return_write;

    // Gate the offset and enable registers between writes
    wire gated_hclk;
    dma_clock_gate u_gate (
        .clk         (hclk),
        .enable      (rst | write_now),
        .test_enable (scan_en),
        .gated_clk   (gated_hclk)
    );

    always @(posedge gated_hclk) begin
        if (rst) begin
            staged     <= {64*WINDOWS{1'b0}};
            committed  <= {64*WINDOWS{1'b0}};
            irq_enable <= 4'd0;
        end else begin
            staged     <= staged_next;
            irq_enable <= irq_enable_next;
            if (write_commit) begin
                committed <= staged;
            end
        end
    end

    // Commit and return requests
    always @(posedge hclk) begin
        if (rst) begin
            commit_pending <= 1'b0;
        end else if (write_commit) begin
            commit_pending <= 1'b1;
        end else if (launch) begin
            commit_pending <= 1'b0;
        end
    end

    always @(posedge hclk) begin
        if (rst | core_reset_seen) begin
            return_staged <= {WINDOWS{1'b0}};
        end else begin
            return_staged <= return_staged_next;
        end
    end

    // Keep delivered requests visible until a status copy taken after the delivery arrives.
    // The second copy completed after the delivery is the first that is sure to be sampled after it.
    always @(posedge hclk) begin
        if (rst | core_reset_seen) begin
            return_inflight <= {WINDOWS{1'b0}};
            return_wait     <= 2'd0;
        end else if (launch) begin
            return_inflight <= return_inflight | return_staged;
            return_wait     <= 2'd3;
        end else if (delivered) begin
            return_wait <= status_captured ? 2'd1 : 2'd2;
        end else if (status_captured & (return_wait == 2'd2)) begin
            return_wait <= 2'd1;
        end else if (status_captured & (return_wait == 2'd1)) begin
            return_wait     <= 2'd0;
            return_inflight <= {WINDOWS{1'b0}};
        end
    end

    // Interrupt
    always @(posedge hclk) begin
        if (rst) begin
            irq_status <= 4'd0;
            irq        <= 1'b0;
        end else begin
            irq_status <= irq_status_next;
            irq        <= |(irq_status_next & irq_enable_next);
        end
    end

    // Read data for the address phase
    wire [WINDOWS-1:0] return_view = return_staged | return_write | return_inflight | return_pending;
    wire               cfg_pending = cfg_busy | commit_pending | (|return_staged) | write_commit | (|return_write);

    // A read held through reset takes its data from the held address at the edge where hreadyout rises
    wire       held_read = data_active & ~data_write & ~hreadyout & ~reset_any;
    wire [9:0] read_word = held_read ? data_word : haddr[11:2];

    reg [31:0] offset_value;
    integer read_window;
    always @(*) begin
        offset_value = 32'd0;
        for (read_window = 0; read_window < WINDOWS; read_window = read_window + 1) begin
            if ((read_word[9:6] == 4'h1) & ({27'd0, read_word[5:1]} == read_window)) begin
                offset_value = read_word[0] ? staged_next[64 * read_window + 32 +: 32] : staged_next[64 * read_window +: 32];
            end
        end
    end

    reg [31:0] read_value;
    always @(*) begin
        case (read_word)
            WORD_ID:             read_value = ID_VALUE;
            WORD_STATUS:         read_value = {24'd0, generation, 1'b0, core_ready, cfg_pending, core_reset_seen};
            WORD_RETURN:         read_value = {{32-WINDOWS{1'b0}}, return_view};
            WORD_PATH:           read_value = {{32-WINDOWS{1'b0}}, path_alt};
            WORD_IRQ_STATUS:     read_value = {28'd0, irq_status_next};
            WORD_IRQ_ENABLE:     read_value = {28'd0, irq_enable_next};
            WORD_LINES_IN:       read_value = lines_in;
            WORD_LINES_REPLAYED: read_value = lines_replayed;
            WORD_ACKS_DROPPED:   read_value = acks_dropped;
            WORD_FAILOVERS:      read_value = failovers;
            WORD_BAD_WRITES:     read_value = bad_writes;
            WORD_ECC_CORRECTED:  read_value = ecc_corrected;
            default:             read_value = offset_value;
        endcase
    end

    always @(posedge hclk) begin
        if (rst) begin
            hrdata <= 32'd0;
        end else if (held_read | (start & ~hwrite)) begin
            hrdata <= read_value;
        end
    end

endmodule
