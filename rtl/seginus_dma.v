// Seginus-dma top

// Window count of the level, from its design file; the base has 3
`ifndef DMA_WINDOWS
`define DMA_WINDOWS 3
`endif

module seginus_dma #(
    parameter WINDOWS = `DMA_WINDOWS
) (
    // clocks, resets and test
    input  wire               clk,
    input  wire               rst_n,
    input  wire               hclk,
    input  wire               hresetn,
    input  wire               scan_en,
    input  wire               test_mode,
    input  wire [15:0]        scan_in,
    output wire [15:0]        scan_out,

    // write ingress
    input  wire               in_valid,
    output wire               in_ready,
    input  wire [95:0]        in_header,
    input  wire [511:0]       in_data,

    // primary egress
    output wire               pe_valid,
    input  wire               pe_ready,
    output wire [127:0]       pe_header,
    output wire [511:0]       pe_data,

    // alternate egress
    output wire               ae_valid,
    input  wire               ae_ready,
    output wire [127:0]       ae_header,
    output wire [511:0]       ae_data,

    // acknowledgments and link state
    input  wire               pa_valid,
    output wire               pa_ready,
    input  wire [63:0]        pa_ack,
    input  wire               aa_valid,
    output wire               aa_ready,
    input  wire [63:0]        aa_ack,
    input  wire [WINDOWS-1:0] link_up,

    // AHB-Lite target
    input  wire               hsel,
    input  wire [11:0]        haddr,
    input  wire [1:0]         htrans,
    input  wire               hwrite,
    input  wire [2:0]         hsize,
    input  wire [2:0]         hburst,
    input  wire [3:0]         hprot,
    input  wire               hmastlock,
    input  wire               hready,
    input  wire [31:0]        hwdata,
    output wire               hreadyout,
    output wire               hresp,
    output wire [31:0]        hrdata,
    output wire               irq
);

    // Chains are stitched after placement
    assign scan_out = 16'd0;

    // Resets
    wire core_reset_early;
    wire core_reset;
    wire fabric_reset_early;
    wire fabric_reset;

    dma_reset_sync u_core_reset (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_mode   (test_mode),
        .reset_early (core_reset_early),
        .reset       (core_reset)
    );

    dma_reset_sync u_fabric_reset (
        .clk         (hclk),
        .rst_n       (hresetn),
        .test_mode   (test_mode),
        .reset_early (fabric_reset_early),
        .reset       (fabric_reset)
    );

    // Acknowledgment readies fall one edge before the core enters reset
    reg ack_ready;
    reg core_reset_flag;
    reg fabric_reset_flag;

    always @(posedge clk) begin
        ack_ready       <= ~(core_reset_early | core_reset);
        core_reset_flag <= core_reset_early | core_reset;
    end

    always @(posedge hclk) begin
        fabric_reset_flag <= fabric_reset_early | fabric_reset;
    end

    assign pa_ready = ack_ready;
    assign aa_ready = ack_ready;

    // Reset state of each domain as seen by the other
    wire core_reset_seen;
    wire fabric_reset_seen;

    dma_sync u_core_reset_seen (
        .clk (hclk),
        .rst (1'b0),
        .d   (core_reset_flag),
        .q   (core_reset_seen)
    );

    dma_sync u_fabric_reset_seen (
        .clk (clk),
        .rst (1'b0),
        .d   (fabric_reset_flag),
        .q   (fabric_reset_seen)
    );

    // Ingress and issue stage
    wire                  cfg_ready;
    wire [3:0]            core_generation;
    wire                  accept;
    wire                  iss_valid;
    wire [3:0]            iss_window;
    wire                  iss_fire;
    wire                  iss_drop;
    wire                  iss_bank;
    wire [7:0]            iss_line;
    wire [15:0]           iss_seq;
    wire [7:0]            iss_epoch;
    wire                  iss_primary;
    wire [511:0]          iss_data;
    wire [63:0]           iss_check;
    wire [63:0]           iss_addr;
    wire [6:0]            iss_len;
    wire [19:0]           iss_tag;

    dma_ingress u_ingress (
        .clk         (clk),
        .rst         (core_reset),
        .reset_early (core_reset_early),
        .scan_en     (scan_en),
        .cfg_ready   (cfg_ready),
        .in_valid    (in_valid),
        .in_ready    (in_ready),
        .in_header   (in_header),
        .in_data     (in_data),
        .accept      (accept),
        .iss_valid   (iss_valid),
        .iss_window  (iss_window),
        .iss_fire    (iss_fire),
        .iss_drop    (iss_drop),
        .iss_data    (iss_data),
        .iss_check   (iss_check),
        .iss_addr    (iss_addr),
        .iss_len     (iss_len),
        .iss_tag     (iss_tag)
    );

    // Tracker, replay pick, reclaim and issue
    wire                  pe_space;
    wire                  rd_valid;
    wire                  rd_bank;
    wire [7:0]            rd_line;
    wire [3:0]            rd_window;
    wire [7:0]            rd_epoch;
    wire                  ae_room;
    wire [WINDOWS-1:0]    return_req;
    wire [WINDOWS-1:0]    path_alt;
    wire [WINDOWS-1:0]    return_pending;
    wire [WINDOWS-1:0]    failover_event;
    wire [WINDOWS-1:0]    return_event;
    wire [1:0]            ack_drop_count;

    dma_ctrl #(
        .WINDOWS (WINDOWS)
    ) u_ctrl (
        .clk            (clk),
        .rst            (core_reset),
        .scan_en        (scan_en),
        .iss_valid      (iss_valid),
        .iss_window     (iss_window),
        .iss_fire       (iss_fire),
        .iss_drop       (iss_drop),
        .iss_bank       (iss_bank),
        .iss_line       (iss_line),
        .iss_seq        (iss_seq),
        .iss_epoch      (iss_epoch),
        .iss_primary    (iss_primary),
        .pe_space       (pe_space),
        .rd_valid       (rd_valid),
        .rd_bank        (rd_bank),
        .rd_line        (rd_line),
        .rd_window      (rd_window),
        .rd_epoch       (rd_epoch),
        .ae_room        (ae_room),
        .ack_ready      (ack_ready),
        .pa_valid       (pa_valid),
        .pa_ack         (pa_ack),
        .aa_valid       (aa_valid),
        .aa_ack         (aa_ack),
        .link_up        (link_up),
        .return_req     (return_req),
        .generation     (core_generation),
        .path_alt       (path_alt),
        .return_pending (return_pending),
        .failover_event (failover_event),
        .return_event   (return_event),
        .ack_drop_count (ack_drop_count)
    );

    // Replay buffer
    wire [127:0] write_descriptor = {8'd0, iss_tag, iss_line, iss_bank, iss_seq, iss_window, iss_len, iss_addr};

    wire         access_valid;
    wire         sram_valid;
    wire         read_valid;
    wire [3:0]   read_window;
    wire [7:0]   read_epoch;
    wire [511:0] read_data;
    wire [63:0]  read_check;
    wire [127:0] read_descriptor;

    dma_replay_buffer u_replay (
        .clk              (clk),
        .rst              (core_reset),
        .scan_en          (scan_en),
        .write_fire       (iss_fire),
        .write_bank       (iss_bank),
        .write_line       (iss_line),
        .write_data       (iss_data),
        .write_check      (iss_check),
        .write_descriptor (write_descriptor),
        .rd_valid         (rd_valid),
        .rd_bank          (rd_bank),
        .rd_line          (rd_line),
        .rd_window        (rd_window),
        .rd_epoch         (rd_epoch),
        .access_valid     (access_valid),
        .sram_valid       (sram_valid),
        .read_valid       (read_valid),
        .read_window      (read_window),
        .read_epoch       (read_epoch),
        .read_data        (read_data),
        .read_check       (read_check),
        .read_descriptor  (read_descriptor)
    );

    // Primary egress
    dma_egress_primary u_primary (
        .clk         (clk),
        .rst         (core_reset),
        .scan_en     (scan_en),
        .push        (iss_fire & iss_primary),
        .push_addr   (iss_addr),
        .push_len    (iss_len),
        .push_window (iss_window),
        .push_epoch  (iss_epoch),
        .push_seq    (iss_seq),
        .push_tag    (iss_tag),
        .push_data   (iss_data),
        .generation  (core_generation),
        .pe_space    (pe_space),
        .pe_valid    (pe_valid),
        .pe_ready    (pe_ready),
        .pe_header   (pe_header),
        .pe_data     (pe_data)
    );

    // Alternate egress
    wire [64*WINDOWS-1:0] offsets;
    wire                  sent;
    wire [3:0]            corrected_count;

    dma_egress_alternate #(
        .WINDOWS (WINDOWS)
    ) u_alternate (
        .clk             (clk),
        .rst             (core_reset),
        .scan_en         (scan_en),
        .offsets         (offsets),
        .rd_valid        (rd_valid),
        .access_valid    (access_valid),
        .sram_valid      (sram_valid),
        .read_valid      (read_valid),
        .read_window     (read_window),
        .read_epoch      (read_epoch),
        .read_data       (read_data),
        .read_check      (read_check),
        .read_descriptor (read_descriptor),
        .generation      (core_generation),
        .ae_valid        (ae_valid),
        .ae_ready        (ae_ready),
        .ae_header       (ae_header),
        .ae_data         (ae_data),
        .ae_room         (ae_room),
        .sent            (sent),
        .corrected_count (corrected_count)
    );

    // Counters
    wire [31:0] lines_in;
    wire [31:0] lines_replayed;
    wire [31:0] acks_dropped;
    wire [31:0] failovers;
    wire [31:0] bad_writes;
    wire [31:0] ecc_corrected;

    dma_counters #(
        .WINDOWS (WINDOWS)
    ) u_counters (
        .clk             (clk),
        .rst             (core_reset),
        .scan_en         (scan_en),
        .accept          (accept),
        .sent            (sent),
        .ack_drop_count  (ack_drop_count),
        .failover_event  (failover_event),
        .bad_write       (iss_drop),
        .corrected_count (corrected_count),
        .lines_in        (lines_in),
        .lines_replayed  (lines_replayed),
        .acks_dropped    (acks_dropped),
        .failovers       (failovers),
        .bad_writes      (bad_writes),
        .ecc_corrected   (ecc_corrected)
    );

    // Configuration crossing
    localparam STATUS_BITS = 6 * 32 + 2 * WINDOWS + 5;

    wire [STATUS_BITS-1:0] status_copy;
    wire                   status_captured;
    wire [64*WINDOWS-1:0] committed;
    wire                  commit_pending;
    wire [WINDOWS-1:0]    return_staged;
    wire                  launch;
    wire                  delivered;
    wire                  cfg_busy;
    wire [3:0]            fabric_generation;

    dma_cfg_cross #(
        .WINDOWS (WINDOWS)
    ) u_cfg_cross (
        .hclk            (hclk),
        .hrst            (fabric_reset),
        .core_reset_seen (core_reset_seen),
        .committed       (committed),
        .commit_pending  (commit_pending),
        .return_staged   (return_staged),
        .status_ready    (status_copy[STATUS_BITS-1]),
        .status_generation (status_copy[STATUS_BITS-2 -: 4]),
        .generation      (fabric_generation),
        .launch          (launch),
        .delivered       (delivered),
        .busy            (cfg_busy),
        .clk             (clk),
        .rst             (core_reset),
        .offsets         (offsets),
        .return_req      (return_req),
        .core_generation (core_generation),
        .cfg_ready       (cfg_ready)
    );

    // Status crossing

    dma_status_cross #(
        .WIDTH (STATUS_BITS)
    ) u_status_cross (
        .clk               (clk),
        .rst               (core_reset),
        .fabric_reset_seen (fabric_reset_seen),
        .status            ({cfg_ready, core_generation, return_pending, path_alt, ecc_corrected, bad_writes, failovers,
                             acks_dropped, lines_replayed, lines_in}),
        .hclk              (hclk),
        .hrst              (fabric_reset),
        .core_reset_seen   (core_reset_seen),
        .status_copy       (status_copy),
        .captured          (status_captured)
    );

    // Show the core's generation as soon as its status copy says it is ready
    wire [3:0] status_generation = status_copy[STATUS_BITS-1] ? status_copy[STATUS_BITS-2 -: 4] : fabric_generation;

    // Event crossing: failover, acknowledgment drop, bad write, return
    wire [3:0] fabric_event;

    dma_event_cross #(
        .COUNT (4)
    ) u_event_cross (
        .clk               (clk),
        .rst               (core_reset),
        .fabric_reset_seen (fabric_reset_seen),
        .event_in          ({|return_event, iss_drop, |ack_drop_count, |failover_event}),
        .hclk              (hclk),
        .hrst              (fabric_reset),
        .core_reset_seen   (core_reset_seen),
        .event_out         (fabric_event)
    );

    // Registers
    dma_regs #(
        .WINDOWS (WINDOWS)
    ) u_regs (
        .hclk            (hclk),
        .rst             (fabric_reset),
        .reset_early     (fabric_reset_early),
        .scan_en         (scan_en),
        .hsel            (hsel),
        .haddr           (haddr),
        .htrans          (htrans),
        .hwrite          (hwrite),
        .hready          (hready),
        .hwdata          (hwdata),
        .hreadyout       (hreadyout),
        .hresp           (hresp),
        .hrdata          (hrdata),
        .irq             (irq),
        .core_reset_seen (core_reset_seen),
        .committed       (committed),
        .commit_pending  (commit_pending),
        .return_staged   (return_staged),
        .launch          (launch),
        .delivered       (delivered),
        .cfg_busy        (cfg_busy),
        .status_captured (status_captured),
        .lines_in        (status_copy[31:0]),
        .lines_replayed  (status_copy[63:32]),
        .acks_dropped    (status_copy[95:64]),
        .failovers       (status_copy[127:96]),
        .bad_writes      (status_copy[159:128]),
        .ecc_corrected   (status_copy[191:160]),
        .path_alt        (status_copy[192 +: WINDOWS]),
        .return_pending  (status_copy[192 + WINDOWS +: WINDOWS]),
        .core_ready      (status_copy[STATUS_BITS-1]),
        .generation      (status_generation),
        .event_in        (fabric_event)
    );

endmodule
