// Replay control

module dma_ctrl #(
    parameter WINDOWS = 8
) (
    input  wire               clk,
    input  wire               rst,
    input  wire               scan_en,
    input  wire               iss_valid,
    input  wire [3:0]         iss_window,
    output wire               iss_fire,
    output wire               iss_drop,
    output wire               iss_bank,
    output wire [7:0]         iss_line,
    output wire [15:0]        iss_seq,
    output wire [7:0]         iss_epoch,
    output wire               iss_primary,
    input  wire               pe_space,
    output wire               rd_valid,
    output wire               rd_bank,
    output wire [7:0]         rd_line,
    output wire [3:0]         rd_window,
    output wire [7:0]         rd_epoch,
    input  wire               ae_room,
    input  wire               ack_ready,
    input  wire               pa_valid,
    input  wire [63:0]        pa_ack,
    input  wire               aa_valid,
    input  wire [63:0]        aa_ack,
    input  wire [WINDOWS-1:0] link_up,
    input  wire [WINDOWS-1:0] return_req,
    input  wire [3:0]         generation,
    output wire [WINDOWS-1:0] path_alt,
    output wire [WINDOWS-1:0] return_pending,
    output wire [WINDOWS-1:0] failover_event,
    output wire [WINDOWS-1:0] return_event,
    output wire [1:0]         ack_drop_count
);

    // Window state
    wire [WINDOWS*16-1:0]   next_seq;
    wire [WINDOWS*16-1:0]   oldest_seq;
    wire [WINDOWS*8-1:0]    count;
    wire [WINDOWS-1:0]      full;
    wire [WINDOWS*8-1:0]    epoch;
    wire [WINDOWS*16-1:0]   reader_seq;
    wire [WINDOWS*128-1:0]  need;
    wire [WINDOWS*1152-1:0] lines;
    wire [WINDOWS-1:0]      release_ready;
    wire [WINDOWS*9-1:0]    release_line;
    wire [WINDOWS-1:0]      fail_now;
    wire [WINDOWS-1:0]      return_now;

    // Issue
    wire [WINDOWS-1:0]      issue_hit;
    wire [1:0]              take;
    wire [1:0]              line_valid;
    wire [15:0]             line;
    wire [17:0]             free_count;

    // Acknowledgments
    wire                    primary_apply;
    wire [3:0]              primary_window;
    wire                    primary_flush;
    wire [127:0]            primary_mask;
    wire [8:0]              primary_seq;
    wire                    primary_drop;
    wire                    alternate_apply;
    wire [3:0]              alternate_window;
    wire                    alternate_flush;
    wire [127:0]            alternate_mask;
    wire [8:0]              alternate_seq;
    wire                    alternate_drop;

    // Reader and reclaim
    wire [WINDOWS-1:0]      reader_load;
    wire [15:0]             reader_value;
    wire [WINDOWS-1:0]      done_load;
    wire [15:0]             done_value;
    wire [WINDOWS-1:0]      release_grant;
    wire [1:0]              return_valid;
    wire [15:0]             return_line;

    dma_ack_decode #(
        .WINDOWS    (WINDOWS),
        .STREAM_ALT (1'b0)
    ) u_primary_ack (
        .clk        (clk),
        .rst        (rst),
        .ack_ready  (ack_ready),
        .ack_valid  (pa_valid),
        .ack        (pa_ack),
        .oldest_seq (oldest_seq),
        .count      (count),
        .epoch      (epoch),
        .path_alt   (path_alt),
        .generation (generation),
        .apply      (primary_apply),
        .window     (primary_window),
        .flush      (primary_flush),
        .mask       (primary_mask),
        .seq        (primary_seq),
        .drop       (primary_drop)
    );

    dma_ack_decode #(
        .WINDOWS    (WINDOWS),
        .STREAM_ALT (1'b1)
    ) u_alternate_ack (
        .clk        (clk),
        .rst        (rst),
        .ack_ready  (ack_ready),
        .ack_valid  (aa_valid),
        .ack        (aa_ack),
        .oldest_seq (oldest_seq),
        .count      (count),
        .epoch      (epoch),
        .path_alt   (path_alt),
        .generation (generation),
        .apply      (alternate_apply),
        .window     (alternate_window),
        .flush      (alternate_flush),
        .mask       (alternate_mask),
        .seq        (alternate_seq),
        .drop       (alternate_drop)
    );

    dma_tracker #(
        .WINDOWS (WINDOWS)
    ) u_tracker (
        .clk              (clk),
        .rst              (rst),
        .scan_en          (scan_en),
        .issue_hit        (issue_hit),
        .issue_line       ({iss_bank, iss_line}),
        .primary_apply    (primary_apply),
        .primary_window   (primary_window),
        .primary_flush    (primary_flush),
        .primary_mask     (primary_mask),
        .primary_seq      (primary_seq),
        .primary_drop     (primary_drop),
        .alternate_apply  (alternate_apply),
        .alternate_window (alternate_window),
        .alternate_flush  (alternate_flush),
        .alternate_mask   (alternate_mask),
        .alternate_seq    (alternate_seq),
        .alternate_drop   (alternate_drop),
        .release_grant    (release_grant),
        .link_up          (link_up),
        .return_req       (return_req),
        .reader_load      (reader_load),
        .reader_value     (reader_value),
        .done_load        (done_load),
        .done_value       (done_value),
        .next_seq         (next_seq),
        .oldest_seq       (oldest_seq),
        .count            (count),
        .full             (full),
        .epoch            (epoch),
        .path_alt         (path_alt),
        .reader_seq       (reader_seq),
        .need             (need),
        .lines            (lines),
        .release_ready    (release_ready),
        .release_line     (release_line),
        .fail_now         (fail_now),
        .return_now       (return_now),
        .return_pending   (return_pending),
        .failover_event   (failover_event),
        .return_event     (return_event),
        .ack_drop_count   (ack_drop_count)
    );

    dma_replay_pick #(
        .WINDOWS (WINDOWS)
    ) u_pick (
        .clk          (clk),
        .rst          (rst),
        .ae_room      (ae_room),
        .path_alt     (path_alt),
        .fail_now     (fail_now),
        .return_now   (return_now),
        .issue_hit    (issue_hit),
        .reader_seq   (reader_seq),
        .next_seq     (next_seq),
        .epoch        (epoch),
        .need         (need),
        .lines        (lines),
        .reader_load  (reader_load),
        .reader_value (reader_value),
        .done_load    (done_load),
        .done_value   (done_value),
        .rd_valid     (rd_valid),
        .rd_bank      (rd_bank),
        .rd_line      (rd_line),
        .rd_window    (rd_window),
        .rd_epoch     (rd_epoch)
    );

    dma_reclaim #(
        .WINDOWS (WINDOWS)
    ) u_reclaim (
        .clk          (clk),
        .rst          (rst),
        .ready        (release_ready),
        .fail_now     (fail_now),
        .release_line (release_line),
        .grant        (release_grant),
        .return_valid (return_valid),
        .return_line  (return_line)
    );

    dma_free_map u_free_bank0 (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .take         (take[0]),
        .return_valid (return_valid[0]),
        .return_line  (return_line[7:0]),
        .line_valid   (line_valid[0]),
        .line         (line[7:0]),
        .free_count   (free_count[8:0])
    );

    dma_free_map u_free_bank1 (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .take         (take[1]),
        .return_valid (return_valid[1]),
        .return_line  (return_line[15:8]),
        .line_valid   (line_valid[1]),
        .line         (line[15:8]),
        .free_count   (free_count[17:9])
    );

    dma_issue #(
        .WINDOWS (WINDOWS)
    ) u_issue (
        .iss_valid   (iss_valid),
        .iss_window  (iss_window),
        .full        (full),
        .path_alt    (path_alt),
        .next_seq    (next_seq),
        .epoch       (epoch),
        .pe_space    (pe_space),
        .rd_valid    (rd_valid),
        .rd_bank     (rd_bank),
        .line_valid  (line_valid),
        .line        (line),
        .free_count  (free_count),
        .iss_fire    (iss_fire),
        .iss_drop    (iss_drop),
        .iss_bank    (iss_bank),
        .iss_line    (iss_line),
        .iss_seq     (iss_seq),
        .iss_epoch   (iss_epoch),
        .iss_primary (iss_primary),
        .issue_hit   (issue_hit),
        .take        (take)
    );

endmodule
