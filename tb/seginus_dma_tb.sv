// Seginus-dma top-level testbench

`timescale 1ns/1ps

// Window count, from the level's design file as for the RTL
`ifndef DMA_WINDOWS
`define DMA_WINDOWS 3
`endif

module seginus_dma_tb;

  import dma_ref_model_pkg::*;

  localparam int WINDOWS = `DMA_WINDOWS;
  localparam bit [15:0] ALL_WINDOWS = 16'((1 << WINDOWS) - 1);

  // Writes the engine can hold at once, by buffer size or by window size
  localparam int CAPACITY = (WINDOWS * WINDOW_SLOTS < BUFFER_LINES) ? WINDOWS * WINDOW_SLOTS : BUFFER_LINES;

  // Register map
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_STATUS = 12'h004;
  localparam bit [11:0] REG_COMMIT = 12'h008;
  localparam bit [11:0] REG_RETURN = 12'h00C;
  localparam bit [11:0] REG_PATH = 12'h010;
  localparam bit [11:0] REG_IRQ_STATUS = 12'h014;
  localparam bit [11:0] REG_IRQ_ENABLE = 12'h018;
  localparam bit [11:0] REG_LINES_IN = 12'h020;
  localparam bit [11:0] REG_LINES_REPLAYED = 12'h024;
  localparam bit [11:0] REG_ACKS_DROPPED = 12'h028;
  localparam bit [11:0] REG_FAILOVERS = 12'h02C;
  localparam bit [11:0] REG_BAD_WRITES = 12'h030;
  localparam bit [11:0] REG_ECC_CORRECTED = 12'h034;
  localparam bit [11:0] REG_OFFSET = 12'h100;

  localparam int IRQ_FAILOVER = 0;
  localparam int IRQ_ACK_DROP = 1;
  localparam int IRQ_BAD_WRITE = 2;
  localparam int IRQ_RETURNED = 3;

  localparam real HCLK_PERIOD = 2.5;

  // Ports
  logic                 clk;
  logic                 rst_n;
  logic                 hclk;
  logic                 hresetn;
  logic                 scan_en;
  logic                 test_mode;
  logic [15:0]          scan_in;
  wire  [15:0]          scan_out;
  logic                 in_valid;
  wire                  in_ready;
  logic [95:0]          in_header;
  logic [511:0]         in_data;
  wire                  pe_valid;
  logic                 pe_ready;
  wire  [127:0]         pe_header;
  wire  [511:0]         pe_data;
  wire                  ae_valid;
  logic                 ae_ready;
  wire  [127:0]         ae_header;
  wire  [511:0]         ae_data;
  logic                 pa_valid;
  logic [63:0]          pa_ack;
  wire                  pa_ready;
  logic                 aa_valid;
  logic [63:0]          aa_ack;
  wire                  aa_ready;
  logic [WINDOWS-1:0]   link_up;
  logic                 hsel;
  logic [11:0]          haddr;
  logic [1:0]           htrans;
  logic                 hwrite;
  logic [2:0]           hsize;
  logic [2:0]           hburst;
  logic [3:0]           hprot;
  logic                 hmastlock;
  wire                  hready;
  logic [31:0]          hwdata;
  wire                  hreadyout;
  wire                  hresp;
  wire  [31:0]          hrdata;
  wire                  irq;

  // Bus ready. Alone on the bus the block's own hreadyout is the bus ready. With bus_shared set, the bus
  // has other targets and a default slave, which answers every data phase that is not the block's, so
  // an address phase to the block can be taken while its hreadyout is low.
  bit   bus_shared = 0;
  logic data_phase_here = 1'b0;

  always @(posedge hclk)
    if (hready === 1'b1)
      data_phase_here <= (hsel === 1'b1 && htrans[1] === 1'b1);

  assign hready = (bus_shared && !data_phase_here) ? 1'b1 : hreadyout;

  seginus_dma dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_header  (in_header),
    .in_data    (in_data),
    .pe_valid   (pe_valid),
    .pe_ready   (pe_ready),
    .pe_header  (pe_header),
    .pe_data    (pe_data),
    .ae_valid   (ae_valid),
    .ae_ready   (ae_ready),
    .ae_header  (ae_header),
    .ae_data    (ae_data),
    .pa_valid   (pa_valid),
    .pa_ack     (pa_ack),
    .pa_ready   (pa_ready),
    .aa_valid   (aa_valid),
    .aa_ack     (aa_ack),
    .aa_ready   (aa_ready),
    .link_up    (link_up),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hburst     (hburst),
    .hprot      (hprot),
    .hmastlock  (hmastlock),
    .hready     (hready),
    .hwdata     (hwdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .irq        (irq)
  );

  // Run settings
  string      test_name = "workload";
  int         seed = 1;
  real        clk_period = 0.888;
  dma_ref_model model;
  int         bench_errors = 0;
  string      first_error = "";

  // Clocks
  initial begin
    if ($value$plusargs("period_ns=%f", clk_period) == 0)
      clk_period = 0.888;
    clk = 1'b0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    #(0.31);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  function automatic void fail(string text);
    bench_errors++;
    if (first_error == "")
      first_error = text;
    if (bench_errors <= 30)
      $display("[%0t] ERROR %s", $realtime, text);
  endfunction

  function automatic int total_errors();
    return bench_errors + model.errors;
  endfunction

  // Stimulus controls, read by the drivers at the falling clock edge
  bit                 ingress_on = 0;
  int                 ingress_rate = 1000;
  int                 offer_budget = -1;
  bit [15:0]          window_enable = '0;
  bit [15:0]          window_hold = '0;
  int                 bad_rate = 0;
  int                 bad_window = -1;
  int                 pe_ready_rate = 1000;
  int                 ae_ready_rate = 1000;
  bit [WINDOWS-1:0]   link_ctl = '1;
  bit                 ack_auto[2] = '{0, 0};
  int                 ack_rate[2] = '{1000, 1000};
  int                 flush_rate[2] = '{0, 0};
  bit                 ack_scatter[2] = '{0, 0};
  int                 ack_batch = 1;
  int                 ack_total = 0;
  bit [15:0]          ack_pause[2] = '{16'h0, 16'h0};
  bit                 junk_acks = 0;
  bit [511:0]         line_queue[$];
  bit                 rotate_windows = 0;
  int                 rotate_next = 0;
  bit                 error_every_lane = 0;

  // Acknowledgments placed on an exact edge
  longint             scheduled_cycle[$];
  int                 scheduled_stream[$];
  bit [63:0]          scheduled_value[$];

  // Destination state: lines received and not yet acknowledged
  typedef struct packed {
    bit [15:0] seq;
    bit [7:0]  epoch;
    bit [3:0]  generation;
  } received_t;

  received_t          primary_rx[16][$];
  received_t          alternate_rx[16][$];

  // Monitor state
  longint             cycle = 0;
  longint             hcycle = 0;
  longint             accepted_count = 0;
  int                 recent_windows[$];
  longint             replayed_count[16];
  int                 stall_count = 0;
  bit [15:0]          bad_windows_taken = '0;
  bit                 in_taken = 0;
  bit                 ack_taken[2] = '{0, 0};
  bit                 drop_acks = 0;
  bit                 rst_sampled = 1;
  longint             rst_low_edge = -100;
  longint             rst_high_edge = -100;
  bit                 core_released = 1;
  bit                 core_seen_ready = 0;
  bit                 hrst_sampled = 1;
  longint             hrst_low_edge = -100;
  longint             hrst_high_edge = -100;
  bit                 fabric_released = 1;
  bit                 fabric_seen_ready = 0;
  bit                 pe_held = 0;
  bit [127:0]         pe_held_header;
  bit [511:0]         pe_held_data;
  bit                 ae_held = 0;
  bit [127:0]         ae_held_header;
  bit [511:0]         ae_held_data;
  longint             failover_edge[16];
  bit                 failover_timing[16];
  bit                 failover_contended[16];
  bit                 pe_shown[16];
  bit [15:0]          pe_shown_seq[16];
  int                 failover_worst = -1;
  int                 failover_measured = 0;
  int                 first_line_window[$];
  int                 first_line_latency[$];
  bit                 measure_fill = 0;
  longint             fill_cycles = 0;
  longint             full_cycles = 0;
  longint             ack_results[3] = '{0, 0, 0};
  longint             events_failover = 0;
  bit                 pe_seen = 0;
  bit                 ae_seen = 0;
  realtime            accept_time = 0.0;
  longint             accept_edge = 0;
  longint             previous_accept_edge = 0;

  // Register shadow
  bit [63:0]          staged_offset[16];
  bit [63:0]          committed_offset[16];

  // The core logic runs from three edges after rst_n is sampled high to two edges after it is sampled low
  function automatic bit core_active();
    return core_seen_ready && ((core_released && cycle >= rst_high_edge + 3) ||
                               (!core_released && cycle <= rst_low_edge + 2));
  endfunction

  function automatic bit in_core_reset_window(longint offset_from_low, longint offset_from_high);
    return (rst_low_edge >= 0) && (cycle >= rst_low_edge + offset_from_low) &&
           (!core_released || cycle <= rst_high_edge + offset_from_high);
  endfunction

  // While the input buffer is full, the oldest of the last three writes taken waits in the issue stage
  function automatic int blocked_window();
    return (recent_windows.size() == PIPELINE_SLACK) ? recent_windows[0] : WINDOWS;
  endfunction

  // Lines of window w issued and not yet released, as far as the acknowledgments show
  function automatic int issued(int w);
    int waiting = 0;
    foreach (recent_windows[i])
      if (recent_windows[i] == w)
        waiting++;
    return model.held(w) - waiting;
  endfunction

  // The first write that window w must send again has been offered on the primary egress, so it was
  // issued. A failover whose open writes are all still in the ingress has no re-issued line to time.
  function automatic bit shown_on_primary(int w);
    bit [15:0] first;
    first = model.writes[model.replay_list[w][0]].seq;
    return pe_shown[w] && 16'(pe_shown_seq[w] - first) < 16'h8000;
  endfunction

  // Core monitor
  always @(posedge clk) begin
    bit readies_low;
    bit valids_low;
    bit ready_high;
    int result;
    cycle++;

    // Track the core reset pin
    if (rst_n === 1'b0 && rst_sampled) begin
      rst_low_edge = cycle;
      core_released = 0;
    end
    if (rst_n === 1'b1 && !rst_sampled) begin
      rst_high_edge = cycle;
      core_released = 1;
    end
    rst_sampled = (rst_n === 1'b1);

    readies_low = in_core_reset_window(3, 2);
    valids_low = in_core_reset_window(4, 3);
    ready_high = core_seen_ready && ((core_released && cycle >= rst_high_edge + 4) ||
                                     (!core_released && cycle <= rst_low_edge + 2));
    if (core_released && rst_high_edge >= 0 && cycle == rst_high_edge + 4)
      core_seen_ready = 1;

    // Check the ports against the reset sequence
    if (readies_low) begin
      if (in_ready !== 1'b0)
        fail($sformatf("in_ready is %b at edge %0d of a core reset sampled low at edge %0d", in_ready,
                       cycle, rst_low_edge));
      if (pa_ready !== 1'b0 || aa_ready !== 1'b0)
        fail($sformatf("pa_ready %b aa_ready %b at edge %0d of a core reset sampled low at edge %0d",
                       pa_ready, aa_ready, cycle, rst_low_edge));
    end
    if (in_core_reset_window(3, 3) && in_ready !== 1'b0)
      fail($sformatf("in_ready is %b before the configuration can have arrived (edge %0d)", in_ready, cycle));
    if (valids_low && (pe_valid !== 1'b0 || ae_valid !== 1'b0))
      fail($sformatf("pe_valid %b ae_valid %b at edge %0d while the core logic is in reset", pe_valid,
                     ae_valid, cycle));
    if (ready_high && (pa_ready !== 1'b1 || aa_ready !== 1'b1))
      fail($sformatf("pa_ready %b aa_ready %b at edge %0d with the core logic out of reset", pa_ready,
                     aa_ready, cycle));
    if (core_seen_ready && core_released && cycle >= rst_high_edge + 4) begin
      if ($isunknown({in_ready, pe_valid, ae_valid}))
        fail($sformatf("unknown control output: in_ready %b pe_valid %b ae_valid %b", in_ready, pe_valid,
                       ae_valid));
    end

    // Take failovers first, so acknowledgments at the same edge see the new epoch
    for (int w = 0; w < WINDOWS; w++)
      if (link_up[w] === 1'b0 && core_active())
        if (model.link_low(w)) begin
          failover_edge[w] = cycle;
          failover_timing[w] = (model.replay_list[w].size() != 0 && shown_on_primary(w));
          failover_contended[w] = 0;
          primary_rx[w].delete();
          events_failover++;
        end

    // Ingress
    in_taken = 0;
    if (in_valid === 1'b1 && in_ready === 1'b1) begin
      in_taken = 1;
      accepted_count++;
      accept_time = $realtime;
      previous_accept_edge = accept_edge;
      accept_edge = cycle;
      model.accept(in_header, in_data);
      if (in_header[75:72] >= WINDOWS)
        bad_windows_taken[in_header[75:72]] = 1'b1;
      recent_windows.push_back(in_header[75:72]);
      if (recent_windows.size() > PIPELINE_SLACK)
        void'(recent_windows.pop_front());
    end
    if (in_valid === 1'b1 && in_ready !== 1'b1)
      stall_count++;
    else
      stall_count = 0;

    // A long stall needs a full window at the issue stage, a full bank or a blocked primary egress
    if (stall_count == 128 && core_active() && cycle > rst_high_edge + 400 && pe_ready_rate == 1000 &&
        blocked_window() < WINDOWS && model.held_total() - PIPELINE_SLACK < BANK_LINES - 16 &&
        issued(blocked_window()) < WINDOW_SLOTS - 4)
      fail($sformatf("in_ready low for 128 cycles, window %0d at the issue stage holding %0d, %0d lines held",
                     blocked_window(), issued(blocked_window()), model.held_total()));
    if (measure_fill) begin
      fill_cycles++;
      if (model.held_total() >= CAPACITY - 64)
        full_cycles++;
    end

    // Primary egress
    if (pe_held && !valids_low && !in_core_reset_window(0, 4))
      if (pe_valid !== 1'b1 || pe_header !== pe_held_header || pe_data !== pe_held_data)
        fail("pe_valid line changed or fell before pe_ready");
    pe_held = 0;
    if (pe_valid === 1'b1 && core_seen_ready) begin
      pe_seen = 1;
      if (pe_header[75:72] < WINDOWS) begin
        pe_shown[pe_header[75:72]] = 1;
        pe_shown_seq[pe_header[75:72]] = pe_header[99:84];
      end
      if (pe_ready === 1'b1) begin
        model.check_primary(pe_header, pe_data);
        if (!model.alternate[pe_header[75:72]] && link_up[pe_header[75:72]] === 1'b1 &&
            pe_header[83:76] == model.epoch[pe_header[75:72]])
          primary_rx[pe_header[75:72]].push_back({pe_header[99:84], pe_header[83:76], pe_header[124:121]});
      end else begin
        pe_held = 1;
        pe_held_header = pe_header;
        pe_held_data = pe_data;
      end
    end

    // Alternate egress
    if (ae_held && !valids_low && !in_core_reset_window(0, 4))
      if (ae_valid !== 1'b1 || ae_header !== ae_held_header || ae_data !== ae_held_data)
        fail("ae_valid line changed or fell before ae_ready");
    ae_held = 0;
    if (ae_valid === 1'b1 && core_seen_ready) begin
      int w;
      w = ae_header[75:72];
      ae_seen = 1;
      if (w < WINDOWS && failover_timing[w]) begin
        int latency;
        latency = int'(cycle - 1 - failover_edge[w]);
        failover_timing[w] = 0;
        first_line_window.push_back(w);
        first_line_latency.push_back(latency);
        if (failover_contended[w])
          $display("[%0t] window %0d: first replayed line driven at edge %0d after the link-down sample (%s)",
                   $realtime, w, latency, "contended");
        else begin
          failover_measured++;
          if (latency > failover_worst)
            failover_worst = latency;
          $display("[%0t] window %0d: first replayed line driven at edge %0d after the link-down sample",
                   $realtime, w, latency);
          if (latency > 14)
            fail($sformatf("failover latency of window %0d is %0d edges, above 14", w, latency));
          else if (latency != 11)
            $display("[%0t] WARNING failover latency %0d differs from the 11 edges stated", $realtime,
                     latency);
        end
      end
      if (ae_ready === 1'b1) begin
        if (w < WINDOWS)
          replayed_count[w]++;
        model.check_alternate(ae_header, ae_data);
        if (w < WINDOWS && model.alternate[w] && ae_header[83:76] == model.epoch[w])
          alternate_rx[w].push_back({ae_header[99:84], ae_header[83:76], ae_header[124:121]});
      end else begin
        ae_held = 1;
        ae_held_header = ae_header;
        ae_held_data = ae_data;
      end
    end

    // Classify the failovers still waiting for their first line. A failover is timed only when its first
    // line to send again was issued before the link-down sample (see shown_on_primary). It is contended when
    // ae_ready is sampled low, or another window on its alternate path has a line left to send (in the
    // model's replay list, so also one held in the alternate buffer), at any edge from the link-down sample
    // up to the one that drives its first line. Contended failovers are checked like any other but stay out
    // of failover_cycles.
    for (int w = 0; w < WINDOWS; w++)
      if (failover_timing[w] && !failover_contended[w]) begin
        if (ae_ready !== 1'b1)
          failover_contended[w] = 1;
        for (int v = 0; v < WINDOWS; v++)
          if (v != w && model.alternate[v] && model.replay_list[v].size() != 0)
            failover_contended[w] = 1;
      end

    // Acknowledgments
    ack_taken[0] = 0;
    ack_taken[1] = 0;
    if (pa_valid === 1'b1 && pa_ready === 1'b1) begin
      ack_taken[0] = 1;
      result = model.ack(0, pa_ack);
      ack_results[result]++;
    end
    if (aa_valid === 1'b1 && aa_ready === 1'b1) begin
      ack_taken[1] = 1;
      result = model.ack(1, aa_ack);
      ack_results[result]++;
    end

    // The core logic enters reset here: forget what it held
    if (!core_released && cycle == rst_low_edge + 3) begin
      model.core_reset();
      recent_windows.delete();
      for (int w = 0; w < 16; w++) begin
        primary_rx[w].delete();
        alternate_rx[w].delete();
        failover_timing[w] = 0;
        pe_shown[w] = 0;
      end
      drop_acks = 1;
    end
  end

  // Pick the next write for the ingress
  task automatic next_write();
    int candidates[$];
    int w;
    bit [95:0] header;
    for (int i = 0; i < WINDOWS; i++)
      if (window_enable[i] && !window_hold[i])
        candidates.push_back(i);
    if (bad_rate > 0 && $urandom_range(999) < bad_rate)
      w = (bad_window >= 0) ? bad_window : $urandom_range(15, WINDOWS);
    else if (candidates.size() == 0)
      return;
    else if (rotate_windows)
      w = candidates[rotate_next++ % candidates.size()];
    else
      w = candidates[$urandom_range(candidates.size() - 1)];
    header[63:0] = {$urandom, $urandom};
    header[70:64] = 7'($urandom);
    header[71] = 1'($urandom);
    header[75:72] = 4'(w);
    header[95:76] = 20'($urandom);
    in_header = header;
    for (int i = 0; i < 16; i++)
      in_data[32 * i +: 32] = $urandom;
    for (int lane = 0; lane < 8; lane++)
      if (in_data[64 * lane + 24 +: 40] == ERROR_MARK)
        in_data[64 * lane + 63] = ~in_data[64 * lane + 63];
    if (error_every_lane)
      for (int lane = 0; lane < 8; lane++)
        in_data[64 * lane +: 64] = error_lane($urandom_range(63), -1);
    if (line_queue.size() != 0)
      in_data = line_queue.pop_front();
    in_valid = 1'b1;
  endtask

  function automatic int received_count(int stream, int w);
    return stream ? alternate_rx[w].size() : primary_rx[w].size();
  endfunction

  // Build an acknowledgment from what a destination has received
  function automatic bit build_ack(int stream, output bit [63:0] value);
    int candidates[$];
    int total;
    int w;
    received_t list[$];
    total = model.held_total();
    value = '0;
    for (int i = 0; i < WINDOWS; i++) begin
      if (received_count(stream, i) == 0 || ack_pause[stream][i])
        continue;
      if (stream == 1 || model.held(i) >= ack_batch || total >= ack_total || stall_count >= 200)
        candidates.push_back(i);
    end
    if (candidates.size() == 0)
      return 0;
    w = candidates[$urandom_range(candidates.size() - 1)];
    list = stream ? alternate_rx[w] : primary_rx[w];
    value[31:28] = 4'(w);
    if (flush_rate[stream] > 0 && $urandom_range(999) < flush_rate[stream]) begin
      value[15:0] = list[list.size() - 1].seq + 16'd1;
      value[24] = 1'b1;
      value[39:32] = list[list.size() - 1].epoch;
      value[43:40] = list[list.size() - 1].generation;
      list.delete();
    end else begin
      int first;
      bit [15:0] base;
      bit [15:0] last;
      first = ack_scatter[stream] ? $urandom_range(list.size() - 1) : 0;
      base = list[first].seq;
      last = list[list.size() - 1].seq;
      value[15:0] = base;
      value[39:32] = list[first].epoch;
      value[43:40] = list[first].generation;
      for (int i = list.size() - 1; i >= 0; i--) begin
        bit [15:0] distance;
        distance = list[i].seq - base;
        if (distance < 8 && list[i].epoch == list[first].epoch &&
            (i == first || !ack_scatter[stream] || $urandom_range(99) < 75)) begin
          value[16 + distance] = 1'b1;
          list.delete(i);
        end
      end

      // Name some sequences that were confirmed earlier, which must change nothing
      if (ack_scatter[stream])
        for (int d = 1; d < 8; d++) begin
          bit [15:0] s;
          bit pending;
          s = base + 16'(d);
          pending = 0;
          foreach (list[i])
            if (list[i].seq == s)
              pending = 1;
          if (!pending && !value[16 + d] && 16'(last - s) < 16'h8000 && $urandom_range(99) < 30)
            value[16 + d] = 1'b1;
        end
    end
    value[63:44] = 20'($urandom);
    value[27:25] = 3'($urandom);
    if (stream)
      alternate_rx[w] = list;
    else
      primary_rx[w] = list;
    return 1;
  endfunction

  // Core drivers
  always @(negedge clk) begin
    if (in_taken)
      in_valid = 1'b0;
    in_taken = 0;
    if (in_valid !== 1'b1) begin
      in_valid = 1'b0;
      if (ingress_on && offer_budget != 0 && $urandom_range(999) < ingress_rate) begin
        next_write();
        if (offer_budget > 0 && in_valid === 1'b1)
          offer_budget--;
      end
    end

    pe_ready = ($urandom_range(999) < pe_ready_rate);
    ae_ready = ($urandom_range(999) < ae_ready_rate);
    link_up = link_ctl;

    for (int stream = 0; stream < 2; stream++) begin
      bit valid;
      bit [63:0] value;
      valid = stream ? aa_valid : pa_valid;
      value = stream ? aa_ack : pa_ack;
      if (ack_taken[stream] || drop_acks)
        valid = 0;
      ack_taken[stream] = 0;
      for (int i = 0; i < scheduled_cycle.size(); i++)
        if (scheduled_stream[i] == stream && scheduled_cycle[i] == cycle + 1) begin
          valid = 1;
          value = scheduled_value[i];
        end
      if (!valid && junk_acks) begin
        valid = 1;
        value = {24'h0, 8'h0, 4'hF, 28'($urandom)};
      end
      if (!valid && ack_auto[stream] && $urandom_range(999) < ack_rate[stream])
        valid = build_ack(stream, value);
      if (stream) begin
        aa_valid = valid;
        aa_ack = value;
      end else begin
        pa_valid = valid;
        pa_ack = value;
      end
    end
    drop_acks = 0;
    for (int i = scheduled_cycle.size() - 1; i >= 0; i--)
      if (scheduled_cycle[i] <= cycle + 1) begin
        scheduled_cycle.delete(i);
        scheduled_stream.delete(i);
        scheduled_value.delete(i);
      end
  end

  // Fabric monitor
  always @(posedge hclk) begin
    hcycle++;
    if (hresetn === 1'b0 && hrst_sampled) begin
      hrst_low_edge = hcycle;
      fabric_released = 0;
    end
    if (hresetn === 1'b1 && !hrst_sampled) begin
      hrst_high_edge = hcycle;
      fabric_released = 1;
    end
    hrst_sampled = (hresetn === 1'b1);
    if (fabric_released && hrst_high_edge >= 0 && hcycle == hrst_high_edge + 4)
      fabric_seen_ready = 1;
    if (hrst_low_edge >= 0 && hcycle >= hrst_low_edge + 4 &&
        (!fabric_released || hcycle <= hrst_high_edge + 2) && hreadyout !== 1'b0)
      fail($sformatf("hreadyout is %b at hclk edge %0d while the fabric logic is in reset", hreadyout,
                     hcycle));
    if (fabric_seen_ready && ((fabric_released && hcycle >= hrst_high_edge + 4) ||
                              (!fabric_released && hcycle <= hrst_low_edge + 1))) begin
      if (hreadyout !== 1'b1)
        fail($sformatf("hreadyout is %b at hclk edge %0d with the fabric out of reset", hreadyout, hcycle));
      if (hresp !== 1'b0)
        fail($sformatf("hresp is %b", hresp));
      if ($isunknown(irq))
        fail("irq is unknown");
    end
  end

  // AHB-Lite master
  bit ahb_busy = 0;

  // With now set, the address phase starts at once; call it only at a falling hclk edge
  task automatic ahb_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                            output bit [31:0] rdata, input bit now = 0);
    while (ahb_busy)
      @(posedge hclk);
    ahb_busy = 1;
    if (!now)
      @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = addr;
    hsize = 3'b010;
    hburst = 3'b000;
    hprot = 4'b0011;
    do
      @(posedge hclk);
    while (hready !== 1'b1);
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    haddr = 12'($urandom);
    hwdata = write ? wdata : $urandom;
    do
      @(posedge hclk);
    while (hready !== 1'b1);
    rdata = hrdata;
    ahb_busy = 0;
  endtask

  task automatic ahb_write(input bit [11:0] addr, input bit [31:0] data, input bit now = 0);
    bit [31:0] unused;
    ahb_access(1'b1, addr, data, unused, now);
  endtask

  task automatic ahb_read(input bit [11:0] addr, output bit [31:0] data);
    ahb_access(1'b0, addr, 32'h0, data);
  endtask

  task automatic ahb_expect(input bit [11:0] addr, input bit [31:0] expected, input bit [31:0] mask,
                            input string name);
    bit [31:0] value;
    ahb_read(addr, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s reads %h, expected %h (mask %h)", name, value, expected, mask));
  endtask

  // Write then read the same register in back-to-back transfers
  task automatic ahb_write_then_read(input bit [11:0] addr, input bit [31:0] wdata, output bit [31:0] rdata);
    while (ahb_busy)
      @(posedge hclk);
    ahb_busy = 1;
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b1;
    haddr = addr;
    hsize = 3'($urandom);
    hburst = 3'($urandom);
    hprot = 4'($urandom);
    hmastlock = 1'b0;
    do
      @(posedge hclk);
    while (hready !== 1'b1);
    @(negedge hclk);
    hwdata = wdata;
    hwrite = 1'b0;
    do
      @(posedge hclk);
    while (hready !== 1'b1);
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = $urandom;
    do
      @(posedge hclk);
    while (hready !== 1'b1);
    rdata = hrdata;
    hsize = 3'b010;
    hburst = 3'b000;
    hprot = 4'b0011;
    ahb_busy = 0;
  endtask

  // Start one transfer at this falling hclk edge and give the edges of its address phase and of its last
  // data phase, counted as hcycle counts them
  task automatic ahb_timed(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                           output bit [31:0] rdata, output longint address_edge, output longint done_edge);
    longint start_edge;
    longint edge_count;
    ahb_busy = 1;
    start_edge = hcycle;
    edge_count = start_edge;
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = addr;
    hsize = 3'b010;
    hburst = 3'b000;
    hprot = 4'b0011;
    do begin
      @(posedge hclk);
      edge_count++;
    end while (hready !== 1'b1 && edge_count < start_edge + 40);
    address_edge = edge_count;

    // Data phase, bounded so that a transfer that never completes is reported
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    haddr = 12'($urandom);
    hwdata = write ? wdata : $urandom;
    do begin
      @(posedge hclk);
      edge_count++;
      if (hresp !== 1'b0)
        fail($sformatf("hresp is %b in a data phase at hclk edge %0d", hresp, edge_count));
    end while (hready !== 1'b1 && edge_count < address_edge + 40);
    done_edge = edge_count;
    rdata = hrdata;
    ahb_busy = 0;
  endtask

  // Write, then read STATUS with its address phase in the write's data phase and on back to back until
  // CFG_BUSY has read 0 for eight reads. CFG_BUSY must read 1 from the first read until it clears. A
  // first read of 0 is reported alone, and the clearing is taken from the second read on.
  task automatic busy_after_write(input bit [11:0] addr, input bit [31:0] wdata, input string text);
    bit [31:0] status;
    int reads;
    int clear_read;
    bit last;
    while (ahb_busy)
      @(posedge hclk);
    ahb_busy = 1;
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b1;
    haddr = addr;
    hsize = 3'b010;
    hburst = 3'b000;
    hprot = 4'b0011;
    do
      @(posedge hclk);
    while (hready !== 1'b1);

    // First read of STATUS in the write's data phase
    @(negedge hclk);
    hwdata = wdata;
    hwrite = 1'b0;
    haddr = REG_STATUS;
    do
      @(posedge hclk);
    while (hready !== 1'b1);

    // Check each read as it completes, with the next address phase already taken
    reads = 0;
    clear_read = 0;
    last = 0;
    do begin
      @(negedge hclk);
      hwdata = $urandom;
      if (last) begin
        hsel = 1'b0;
        htrans = 2'b00;
        haddr = 12'($urandom);
      end
      do
        @(posedge hclk);
      while (hready !== 1'b1);
      status = hrdata;
      reads++;
      if (status[0] !== 1'b0 || status[2] !== 1'b1)
        fail($sformatf("%s: STATUS read %0d reads %h, expected CORE_RESET 0 and CORE_READY 1", text, reads,
                       status));
      if (reads == 1 && status[1] !== 1'b1)
        fail($sformatf("%s: STATUS read right after the write reads %h, CFG_BUSY is not 1", text, status));
      else if (clear_read == 0 && status[1] !== 1'b1)
        clear_read = reads;
      else if (clear_read != 0 && status[1] !== 1'b0)
        fail($sformatf("%s: CFG_BUSY reads %b at STATUS read %0d, after reading 0 at read %0d", text,
                       status[1], reads, clear_read));
      if (!last)
        last = (clear_read != 0 && reads >= clear_read + 8) || reads >= 400;
    end while (hsel === 1'b1);
    ahb_busy = 0;
    if (clear_read == 0)
      fail($sformatf("%s: CFG_BUSY still reads 1 after %0d reads of STATUS", text, reads));
    else
      $display("[%0t] %s: CFG_BUSY read 1 in %0d back-to-back reads of STATUS, then 0", $realtime, text,
               clear_read - 1);
  endtask

  // Wait helpers
  task automatic cycles(input int count);
    repeat (count)
      @(posedge clk);
    #(clk_period / 4.0);
  endtask

  task automatic hcycles(input int count);
    repeat (count)
      @(posedge hclk);
  endtask

  // Configuration
  task automatic write_offset(input int w, input bit [63:0] value);
    staged_offset[w] = value;
    ahb_write(REG_OFFSET + 12'(8 * w), value[31:0]);
    ahb_write(REG_OFFSET + 12'(8 * w + 4), value[63:32]);
  endtask

  task automatic wait_config_idle(input string context_text);
    bit [31:0] status;
    int polls;
    polls = 0;
    hcycles(4);
    do begin
      ahb_read(REG_STATUS, status);
      polls++;
    end while ((status[1] || !status[2]) && polls < 400);
    if (polls >= 400)
      fail($sformatf("%s: STATUS stays %h, configuration never delivered", context_text, status));
    else
      model.status_generation(status[7:4], context_text);
    cycles(8);
  endtask

  task automatic commit_offsets(input string context_text);
    ahb_write(REG_COMMIT, 32'h1);
    for (int w = 0; w < 16; w++)
      committed_offset[w] = staged_offset[w];
    wait_config_idle(context_text);
    for (int w = 0; w < WINDOWS; w++)
      model.set_offset(w, committed_offset[w]);
  endtask

  task automatic configure_random();
    for (int w = 0; w < WINDOWS; w++)
      write_offset(w, {$urandom, $urandom});
    commit_offsets("configuration");
  endtask

  // Traffic settings
  task automatic traffic(input int rate, input bit [15:0] windows_on);
    ingress_rate = rate;
    window_enable = windows_on;
    ingress_on = (rate > 0);
  endtask

  task automatic acks_normal();
    ack_auto[0] = 1;
    ack_auto[1] = 1;
    ack_rate[0] = 1000;
    ack_rate[1] = 1000;
    flush_rate[0] = 100;
    flush_rate[1] = 100;
    ack_scatter[0] = 0;
    ack_scatter[1] = 0;
    ack_batch = 1;
    ack_total = 0;
    ack_pause[0] = '0;
    ack_pause[1] = '0;
  endtask

  // Wait until no write of window w is offered
  task automatic hold_window_writes(input int w);
    int polls;
    window_hold[w] = 1;
    cycles(1);
    polls = 0;
    while (in_valid === 1'b1 && in_header[75:72] == w && polls < 20000) begin
      cycles(1);
      polls++;
    end
    if (polls >= 20000)
      fail($sformatf("a write to window %0d was never taken", w));
  endtask

  task automatic fail_window(input int w);
    link_ctl[w] = 1'b0;
    cycles(2);
  endtask

  function automatic void schedule_ack(input longint at_edge, input int stream, input bit [63:0] value);
    scheduled_cycle.push_back(at_edge);
    scheduled_stream.push_back(stream);
    scheduled_value.push_back(value);
  endfunction

  // Acknowledgment of window w in its present epoch and the core's generation
  function automatic bit [63:0] ack_word(input int w, input bit [15:0] seq, input bit [7:0] bitmap,
                                         input bit flush_kind);
    bit [63:0] value;
    value = '0;
    value[15:0] = seq;
    value[23:16] = flush_kind ? 8'h00 : bitmap;
    value[24] = flush_kind;
    value[31:28] = 4'(w);
    value[39:32] = model.epoch[w];
    value[43:40] = model.generation;
    return value;
  endfunction

  // Read a counter once the core's last events have reached the fabric copy
  task automatic settled_read(input bit [11:0] addr, output bit [31:0] value);
    cycles(20);
    hcycles(20);
    ahb_read(addr, value);
  endtask

  // Wait until every open write of window w has left on the primary egress
  task automatic wait_received(input int w, input int count, input string context_text);
    int polls;
    polls = 0;
    while (primary_rx[w].size() < count && polls < 2000) begin
      cycles(1);
      polls++;
    end
    if (primary_rx[w].size() != count)
      fail($sformatf("%s: window %0d received %0d lines, expected %0d", context_text, w, primary_rx[w].size(),
                     count));
  endtask

  // Read STATUS in back-to-back transfers, one each hclk cycle, until CORE_READY reads 1
  task automatic poll_core_ready(output bit [31:0] status);
    int polls;
    while (ahb_busy)
      @(posedge hclk);
    ahb_busy = 1;
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b0;
    haddr = REG_STATUS;
    do
      @(posedge hclk);
    while (hready !== 1'b1);
    status = '0;
    polls = 0;
    do begin
      @(posedge hclk);
      if (hready === 1'b1) begin
        status = hrdata;
        polls++;
      end
    end while (!status[2] && polls < 800);
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    do
      @(posedge hclk);
    while (hready !== 1'b1);
    ahb_busy = 0;
  endtask

  // Check STATUS.GENERATION from the first read at which CORE_READY is 1
  task automatic expect_generation(input bit [3:0] expected, input string context_text);
    bit [31:0] status;
    poll_core_ready(status);
    if (!status[2])
      fail($sformatf("%s: CORE_READY never reads 1 (STATUS %h)", context_text, status));
    else if (status[7:4] != expected)
      fail($sformatf("%s: STATUS.GENERATION reads %0d, expected %0d (read at hclk edge %0d, clk edge %0d)",
                     context_text, status[7:4], expected, hcycle, cycle));
    else
      $display("[%0t] %s: generation %0d", $realtime, context_text, status[7:4]);
    model.status_generation(status[7:4], context_text);
  endtask

  // Drive link_up[w] low so that it is first sampled low at the given edge
  task automatic fail_window_at(input int w, input longint at_edge);
    while (cycle < at_edge - 1)
      cycles(1);
    link_ctl[w] = 1'b0;
    cycles(2);
    if (model.failovers[w] == 0 || failover_edge[w] != at_edge)
      fail($sformatf("failover of window %0d taken at edge %0d, planned %0d", w, failover_edge[w], at_edge));
  endtask

  // Offer writes to window w one at a time while the random ingress is off
  task automatic offer_writes(input int w, input int count);
    bit [15:0] previous_enable;
    bit previous_hold;
    previous_enable = window_enable;
    previous_hold = window_hold[w];
    window_enable = 16'h1 << w;
    window_hold[w] = 0;
    repeat (count) begin
      int count_before;
      int polls;
      count_before = model.accepted[w];
      while (in_valid === 1'b1)
        cycles(1);
      @(negedge clk);
      next_write();
      polls = 0;
      while (model.accepted[w] == count_before && polls < 2000) begin
        cycles(1);
        polls++;
      end
      if (polls >= 2000)
        fail($sformatf("a write to window %0d was never taken", w));
    end
    window_enable = previous_enable;
    window_hold[w] = previous_hold;
  endtask

  // Offer count writes to window w back to back, then stop the ingress
  task automatic burst_writes(input int w, input int count);
    int polls;
    int target;
    target = model.accepted[w] + count;
    window_hold[w] = 0;
    offer_budget = count;
    traffic(1000, 16'h1 << w);
    polls = 0;
    while ((offer_budget != 0 || in_valid === 1'b1) && polls < 20 * count + 2000) begin
      cycles(1);
      polls++;
    end
    ingress_on = 0;
    offer_budget = -1;
    if (model.accepted[w] != target)
      fail($sformatf("window %0d took %0d of a burst of %0d writes", w, count - (target - model.accepted[w]),
                     count));
  endtask

  // Drain window w on its alternate path and bring it back with RETURN
  task automatic return_window(input int w, input bit busy_check = 0);
    bit [31:0] path;
    int polls;
    ack_pause[1][w] = 0;
    hold_window_writes(w);
    polls = 0;
    while ((model.open_list[w].size() != 0 || model.replay_list[w].size() != 0) && polls < 20000) begin
      cycles(1);
      polls++;
    end
    if (polls >= 20000) begin
      fail($sformatf("window %0d never drained on its alternate path (%0d open, %0d to replay)", w,
                     model.open_list[w].size(), model.replay_list[w].size()));
      return;
    end
    link_ctl[w] = 1'b1;
    cycles(2);
    if (busy_check)
      busy_after_write(REG_RETURN, 32'h1 << w, $sformatf("RETURN of window %0d", w));
    else
      ahb_write(REG_RETURN, 32'h1 << w);
    polls = 0;
    do begin
      ahb_read(REG_PATH, path);
      polls++;
    end while (path[w] && polls < 200);
    if (path[w]) begin
      fail($sformatf("window %0d did not return to its primary path", w));
      return;
    end
    model.returned(w);
    alternate_rx[w].delete();
    $display("[%0t] window %0d back on its primary path, epoch %0d", $realtime, w, model.epoch[w]);
    window_hold[w] = 0;
  endtask

  // Wait for every owed line, then compare the counters
  task automatic drain(input int limit);
    int polls;
    ingress_on = 0;
    pe_ready_rate = 1000;
    ae_ready_rate = 1000;
    ack_auto[0] = 1;
    ack_auto[1] = 1;
    ack_rate[0] = 1000;
    ack_rate[1] = 1000;
    ack_pause[0] = '0;
    ack_pause[1] = '0;
    ack_batch = 1;
    ack_total = 0;
    polls = 0;
    while ((in_valid === 1'b1 || model.lines_owed()) && polls < limit) begin
      cycles(1);
      polls++;
    end
    if (polls >= limit) begin
      fail("lines still owed at the end of the run");
      model.report_owed();
    end
    cycles(40);

    // Hold the engine idle, so that the memory models see no enable
    dma_bench_pkg::engine_idle = 1'b1;
    cycles(32);
    dma_bench_pkg::engine_idle = 1'b0;
  endtask

  task automatic check_counters(input string context_text);
    bit [31:0] value;
    hcycles(40);
    ahb_expect(REG_LINES_IN, 32'(model.lines_in), '1, {context_text, ": LINES_IN"});
    ahb_expect(REG_LINES_REPLAYED, 32'(model.lines_replayed), '1, {context_text, ": LINES_REPLAYED"});
    ahb_expect(REG_FAILOVERS, 32'(model.failover_count), '1, {context_text, ": FAILOVERS"});
    ahb_expect(REG_BAD_WRITES, 32'(model.bad_writes), '1, {context_text, ": BAD_WRITES"});
    ahb_expect(REG_ECC_CORRECTED, 32'(model.ecc_corrected), '1, {context_text, ": ECC_CORRECTED"});
    ahb_expect(REG_PATH, model.path_bits(), 32'(ALL_WINDOWS), {context_text, ": PATH"});
    ahb_read(REG_ACKS_DROPPED, value);
    if (value < 32'(model.acks_dropped) || value > 32'(model.acks_dropped + model.acks_unsure))
      fail($sformatf("%s: ACKS_DROPPED reads %0d, expected %0d to %0d", context_text, value,
                     model.acks_dropped, model.acks_dropped + model.acks_unsure));
    $display("[%0t] %s: %0d lines in, %0d on pe, %0d replayed, %0d failovers, %0d acks dropped",
             $realtime, context_text, model.lines_in, model.lines_primary, model.lines_replayed,
             model.failover_count, model.acks_dropped);
  endtask

  // Resets at their minimum lengths
  function automatic real core_reset_length();
    real by_clk;
    by_clk = 16.0 * clk_period;
    return (by_clk > 4.0 * HCLK_PERIOD) ? by_clk : 4.0 * HCLK_PERIOD;
  endfunction

  function automatic real fabric_reset_length();
    real by_clk;
    by_clk = 16.0 * clk_period;
    return (by_clk > 8.0 * HCLK_PERIOD) ? by_clk : 8.0 * HCLK_PERIOD;
  endfunction

  // Assert rst_n at a falling clk edge for exactly the minimum length
  task automatic pulse_core_reset();
    real length;
    int edges;
    length = core_reset_length();
    edges = $rtoi(length / clk_period);
    if (real'(edges) * clk_period < length - 0.001)
      edges++;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (edges)
      @(negedge clk);
    rst_n = 1'b1;
  endtask

  function automatic int fabric_reset_edges();
    real length;
    int edges;
    length = fabric_reset_length();
    edges = $rtoi(length / HCLK_PERIOD);
    if (real'(edges) * HCLK_PERIOD < length - 0.001)
      edges++;
    return edges;
  endfunction

  task automatic pulse_fabric_reset();
    int edges;
    edges = fabric_reset_edges();
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (edges)
      @(negedge hclk);
    hresetn = 1'b1;
  endtask

  task automatic fabric_reset_shadow();
    for (int w = 0; w < 16; w++) begin
      staged_offset[w] = '0;
      committed_offset[w] = '0;
    end
  endtask

  task automatic wait_core_ready(input string context_text);
    int polls;
    polls = 0;
    while (in_ready !== 1'b1 && polls < 2000) begin
      cycles(1);
      polls++;
    end
    if (polls >= 2000)
      fail($sformatf("%s: in_ready never rose", context_text));
  endtask

  task automatic wait_fabric_ready();
    while (!fabric_released || hcycle < hrst_high_edge + 4)
      @(posedge hclk);
  endtask

  // Power-up: both resets, from whatever state the simulator starts in
  task automatic power_up(input bit minimum);
    rst_n = 1'b0;
    hresetn = 1'b0;
    if (minimum)
      #(fabric_reset_length());
    else
      #(fabric_reset_length() + 20.0);
    fork
      begin
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        @(negedge hclk);
        hresetn = 1'b1;
      end
    join
    wait_fabric_ready();
    cycles(8);
    dma_bench_pkg::lines_tracked = 1'b1;
  endtask

  // Replay a few lines of window w and check their translated addresses
  task automatic probe_translation(input int w, input int lines, input string context_text);
    int polls;
    bit [15:0] previous_enable;
    previous_enable = window_enable;
    ack_pause[0][w] = 1;
    traffic(1000, 16'h1 << w);
    polls = 0;
    while (model.open_list[w].size() < lines && polls < 2000) begin
      cycles(1);
      polls++;
    end
    ingress_on = 0;
    cycles(4);
    fail_window(w);
    polls = 0;
    while (model.replay_list[w].size() != 0 && polls < 2000) begin
      cycles(1);
      polls++;
    end
    if (polls >= 2000)
      fail($sformatf("%s: window %0d replay never finished", context_text, w));
    ack_pause[0][w] = 0;
    window_enable = previous_enable;
  endtask

  // Runs

  task automatic run_workload();
    int window_start[WINDOWS];
    longint start_count;
    longint lines;
    int w;
    acks_normal();
    pe_ready_rate = 1000;
    ae_ready_rate = 1000;
    traffic(1000, ALL_WINDOWS);
    cycles(500);
    $display("FIGURE workload_start_ns %0d", $rtoi($realtime));
    start_count = accepted_count;
    for (int i = 0; i < WINDOWS; i++)
      window_start[i] = model.accepted[i];
    cycles(4000);
    lines = accepted_count - start_count;
    $display("[%0t] steady state: %0d lines accepted in 4000 cycles", $realtime, lines);
    $display("FIGURE lines_per_kcycle %0d", lines * 1000 / 4000);
    if (lines < 4000)
      fail($sformatf("throughput %0d lines in 4000 cycles, below one line per cycle", lines));

    // Check that the load was spread over every window
    for (int i = 0; i < WINDOWS; i++)
      if (model.accepted[i] - window_start[i] < 2000 / WINDOWS)
        fail($sformatf("workload: window %0d took %0d of the %0d lines", i, model.accepted[i] - window_start[i],
                       lines));

    // Egress back-pressure, scattered acknowledgments and one window on its alternate path
    w = $urandom_range(WINDOWS - 1);
    $display("[%0t] workload: back-pressure and a failover of window %0d", $realtime, w);
    pe_ready_rate = 950;
    ae_ready_rate = 950;
    ack_scatter[0] = 1;
    fail_window(w);
    cycles(1500);
    return_window(w);
    ack_scatter[0] = 0;
    pe_ready_rate = 1000;
    ae_ready_rate = 1000;
    cycles(1000);
    $display("FIGURE workload_end_ns %0d", $rtoi($realtime));
  endtask

  task automatic run_idle();
    bit pe_before;
    bit ae_before;
    cycles(100);
    pe_seen = 0;
    ae_seen = 0;
    $display("FIGURE idle_start_ns %0d", $rtoi($realtime));
    dma_bench_pkg::engine_idle = 1'b1;
    cycles(3000);
    dma_bench_pkg::engine_idle = 1'b0;
    $display("FIGURE idle_end_ns %0d", $rtoi($realtime));
    if (pe_seen || ae_seen)
      fail("an egress offered a line with no writes");
    if (model.lines_in != 0)
      fail("the ingress took a write with in_valid low");
  endtask

  // Wait until window w has nothing open on its primary path, with its confirms flowing
  task automatic settle_window(input int w);
    int polls;
    ack_pause[0][w] = 0;
    polls = 0;
    while (model.open_list[w].size() != 0 && polls < 5000) begin
      cycles(1);
      polls++;
    end
    if (polls >= 5000)
      fail($sformatf("window %0d keeps %0d writes open", w, model.open_list[w].size()));
  endtask

  // Fail window w over with its oldest open write at a high slot and the range wrapping past slot 127.
  // With low_slot >= 0 every write from the oldest up to low_slot is confirmed, so the reader must wrap
  // straight from the oldest to low_slot. With low_slot < 0 a random share of the range stays open.
  task automatic wrap_failover(input int w, input int low_slot);
    int oldest_slot;
    int count;
    int fillers;
    int kept;
    int density;
    int phase;
    int first_round_size;
    int polls;
    int group_end;
    bit flush_fillers;
    bit keep[];
    bit [15:0] first;
    bit [63:0] value;
    bit [63:0] acks[$];
    longint edge_at;
    longint replayed_before;

    // Choose the oldest slot and the number of writes so that the range wraps
    if (low_slot >= 0) begin
      oldest_slot = $urandom_range(127, low_slot + 1);
      count = $urandom_range(128, 129 - oldest_slot + low_slot);
    end else begin
      oldest_slot = $urandom_range(127, 64);
      count = $urandom_range(128, 129 - oldest_slot);
    end
    settle_window(w);
    fillers = (oldest_slot - int'(model.next_seq[w][6:0]) + 128) % 128;
    flush_fillers = (fillers > 0 && fillers + count <= WINDOW_SLOTS && $urandom_range(1));

    // Bring the next sequence to the oldest slot, confirmed at once or flushed later
    if (fillers > 0 && !flush_fillers) begin
      burst_writes(w, fillers);
      settle_window(w);
    end
    ack_pause[0][w] = 1;
    ack_pause[1][w] = 1;
    if (flush_fillers)
      burst_writes(w, fillers);
    burst_writes(w, count);
    polls = 0;
    while (primary_rx[w].size() != model.open_list[w].size() && polls < 2000) begin
      cycles(1);
      polls++;
    end
    if (polls >= 2000) begin
      fail($sformatf("wrap_failover: window %0d has %0d open writes and %0d received", w,
                     model.open_list[w].size(), primary_rx[w].size()));
      return;
    end
    first = model.next_seq[w] - 16'(count);

    // Pick the writes left open: the oldest, low_slot and a random share after it
    keep = new[count];
    density = (low_slot >= 0) ? $urandom_range(25) : $urandom_range(100, 20);
    group_end = (low_slot >= 0) ? (low_slot | 7) : -1;
    kept = 0;
    for (int j = 0; j < count; j++) begin
      int slot;
      slot = (oldest_slot + j) % 128;
      if (j == 0)
        keep[j] = 1;
      else if (low_slot < 0 || slot > oldest_slot)
        keep[j] = ($urandom_range(99) < density);
      else if (slot < low_slot)
        keep[j] = 0;
      else if (slot == low_slot)
        keep[j] = 1;
      else if (slot <= group_end)
        keep[j] = 0;
      else
        keep[j] = ($urandom_range(99) < density);
      kept += keep[j];
    end

    // Confirm the rest in eight rounds of bitmaps, one for each phase, so that every open write
    // falls on every bitmap bit. The later rounds name confirmed writes only and change nothing.
    phase = $urandom_range(7);
    for (int round = 0; round < 8; round++) begin
      for (int start = 1 - (phase + round) % 8; start < count; start += 8) begin
        value = '0;
        value[15:0] = first + 16'(start);
        value[31:28] = 4'(w);
        value[39:32] = model.epoch[w];
        value[43:40] = model.generation;
        for (int k = 0; k < 8; k++)
          if (start + k >= 0 && start + k < count && !keep[start + k])
            value[16 + k] = 1'b1;
        if (value[23:16] != 8'h00)
          acks.push_back(value);
      end
      if (round == 0)
        first_round_size = acks.size();
    end
    if (flush_fillers) begin
      value = '0;
      value[15:0] = first;
      value[24] = 1'b1;
      value[31:28] = 4'(w);
      value[39:32] = model.epoch[w];
      value[43:40] = model.generation;
      acks.insert($urandom_range(first_round_size), value);
    end
    edge_at = cycle + 4;
    foreach (acks[i])
      schedule_ack(edge_at + i, 0, acks[i]);
    while (cycle < edge_at + acks.size() + 2)
      cycles(1);
    cycles($urandom_range(12));
    if (model.open_list[w].size() != kept)
      fail($sformatf("wrap_failover: %0d writes of window %0d open after the confirms, expected %0d",
                     model.open_list[w].size(), w, kept));

    // Fail over and let the reader send the open writes before confirming them
    $display("[%0t] window %0d: oldest at slot %0d, %0d writes, %0d open%s%s", $realtime, w, oldest_slot, count,
             kept, (low_slot >= 0) ? $sformatf(", first open after the wrap at slot %0d", low_slot) : "",
             flush_fillers ? $sformatf(", %0d flushed", fillers) : "");
    replayed_before = replayed_count[w];
    fail_window(w);
    if (model.replay_list[w].size() != kept)
      fail($sformatf("wrap_failover: snapshot of %0d writes, expected %0d", model.replay_list[w].size(), kept));
    polls = 0;
    while (model.replay_list[w].size() != 0 && polls < 4 * kept + 200) begin
      cycles(1);
      polls++;
    end
    cycles(30);
    if (replayed_count[w] - replayed_before != kept)
      fail($sformatf("wrap_failover: %0d lines of window %0d replayed, expected %0d",
                     replayed_count[w] - replayed_before, w, kept));
    return_window(w);
    ack_pause[0][w] = 0;
  endtask

  task automatic run_failover();
    int measured_before;
    acks_normal();
    pe_ready_rate = 1000;
    ae_ready_rate = 1000;
    traffic(400, ALL_WINDOWS);
    cycles(200);
    measured_before = failover_measured;
    for (int w = 0; w < WINDOWS; w++) begin
      int polls;
      $display("[%0t] failover of window %0d", $realtime, w);

      // Hold back confirms so that the window has writes to replay
      ack_pause[0][w] = 1;
      polls = 0;
      while (model.open_list[w].size() < 6 + w && polls < 2000) begin
        cycles(1);
        polls++;
      end
      ack_pause[1][w] = 1;
      fail_window(w);
      cycles(300);
      if (failover_timing[w])
        fail($sformatf("window %0d: no replayed line within 300 cycles of the failover", w));
      return_window(w);
      ack_pause[0][w] = 0;
      cycles(100);
    end
    if (failover_measured - measured_before != WINDOWS)
      fail($sformatf("uncontended failover latency measured on %0d windows only",
                     failover_measured - measured_before));

    // Wrapped ranges: the first open slot after the wrap at every position, then large snapshots.
    // Stop at the first error, because a lost line leaves the window stuck on its alternate path.
    ingress_on = 0;
    for (int slot = 0; slot < WINDOW_SLOTS - 1 && total_errors() == 0; slot++)
      wrap_failover(slot % WINDOWS, slot);
    for (int round = 0; round < 4 * WINDOWS && total_errors() == 0; round++)
      wrap_failover(round % WINDOWS, -1);
  endtask

  // Every window fails over on one edge with writes to replay and ae_ready high. The reader starts from
  // window 0 after a core reset and grants the next window above the last one, so the first lines must
  // leave in window order, the i-th of them (from 1) at most 14 + i - 1 edges after the link-down sample.
  task automatic failover_together(input string context_text, inout int worst);
    int counts[WINDOWS];
    int polls;
    longint edge0;
    acks_normal();
    pe_ready_rate = 1000;
    ae_ready_rate = 1000;
    for (int w = 0; w < WINDOWS; w++) begin
      ack_pause[0][w] = 1;
      ack_pause[1][w] = 1;
      primary_rx[w].delete();
      counts[w] = $urandom_range(12, 4);
      burst_writes(w, counts[w]);
    end
    for (int w = 0; w < WINDOWS; w++)
      wait_received(w, counts[w], "failover_all");

    // Drop every link so that all are first sampled low at edge0
    first_line_window.delete();
    first_line_latency.delete();
    edge0 = cycle + 4;
    while (cycle < edge0 - 1)
      cycles(1);
    link_ctl = '0;
    cycles(2);
    for (int w = 0; w < WINDOWS; w++) begin
      if (model.failovers[w] == 0 || failover_edge[w] != edge0)
        fail($sformatf("failover_all: failover of window %0d taken at edge %0d, planned %0d", w, failover_edge[w],
                       edge0));
      if (model.replay_list[w].size() != counts[w])
        fail($sformatf("failover_all: snapshot of %0d writes of window %0d, expected %0d",
                       model.replay_list[w].size(), w, counts[w]));
    end
    polls = 0;
    while (first_line_window.size() < WINDOWS && polls < 300) begin
      cycles(1);
      polls++;
    end

    // Check the order of the first lines and their bounds
    begin
      string text;
      text = "";
      foreach (first_line_window[i])
        text = {text, $sformatf(" %0d@%0d", first_line_window[i], first_line_latency[i])};
      $display("[%0t] %s: first lines (window@edge)%s", $realtime, context_text, text);
    end
    if (first_line_window.size() != WINDOWS)
      fail($sformatf("failover_all: first lines of %0d of %0d windows within 300 cycles",
                     first_line_window.size(), WINDOWS));
    foreach (first_line_window[i]) begin
      if (first_line_window[i] != i)
        fail($sformatf("failover_all (%s): first line %0d is of window %0d, expected window %0d", context_text,
                       i + 1, first_line_window[i], i));
      if (first_line_latency[i] > 14 + i)
        fail($sformatf("failover_all (%s): first line %0d (window %0d) at edge %0d, above %0d", context_text,
                       i + 1, first_line_window[i], first_line_latency[i], 14 + i));
      if (first_line_latency[i] > worst)
        worst = first_line_latency[i];
    end

    // Send the rest, confirm it on the alternate stream and bring every window back
    for (int w = 0; w < WINDOWS; w++)
      return_window(w);
    ack_pause[0] = '0;
  endtask

  task automatic run_failover_all();
    int worst;
    bit [3:0] generation_before;
    worst = -1;
    $display("[%0t] every window fails over on one edge after the reset of the run", $realtime);
    failover_together("after the reset of the run", worst);

    // Repeat after a core reset alone, which must bring the reader back to window 0
    generation_before = model.generation;
    pulse_core_reset();
    wait_core_ready("failover_all: core reset");
    for (int i = 0; i < WINDOWS; i++)
      model.set_offset(i, committed_offset[i]);
    expect_generation(generation_before + 4'd1, "failover_all: core reset");
    $display("[%0t] every window fails over on one edge after a core reset alone", $realtime);
    failover_together("after a core reset alone", worst);
    $display("FIGURE contended_failover_cycles %0d", worst);
  endtask

  // The oldest write of window w becomes releasable around the edge that fails the window over
  task automatic release_at_failover(input int w, input int offset);
    int polls;
    int target;
    int expected;
    longint edge0;
    longint replayed_before;
    received_t oldest;
    bit [63:0] value;
    $display("[%0t] window %0d: oldest write confirmed at edge %0d of the failover", $realtime, w, offset);

    // Start from a window with nothing open
    hold_window_writes(w);
    ack_pause[0][w] = 0;
    polls = 0;
    while (model.open_list[w].size() != 0 && polls < 2000) begin
      cycles(1);
      polls++;
    end
    if (polls >= 2000)
      fail($sformatf("release_at_failover: window %0d keeps %0d writes open", w, model.open_list[w].size()));
    cycles(20);
    ack_pause[0][w] = 1;
    ack_pause[1][w] = 1;
    primary_rx[w].delete();

    // Let at least six writes through and wait until all have left on the primary egress
    target = model.accepted[w] + 6;
    window_hold[w] = 0;
    while (model.accepted[w] < target)
      cycles(1);
    hold_window_writes(w);
    polls = 0;
    while (primary_rx[w].size() != model.open_list[w].size() && polls < 500) begin
      cycles(1);
      polls++;
    end
    if (primary_rx[w].size() != model.open_list[w].size() || primary_rx[w].size() < 6) begin
      fail($sformatf("release_at_failover: window %0d has %0d open writes and %0d received", w,
                     model.open_list[w].size(), primary_rx[w].size()));
      return;
    end
    oldest = primary_rx[w][0];
    expected = primary_rx[w].size() - ((offset < 0) ? 1 : 0);

    // Confirm the oldest on the primary stream, fail the window over at edge0
    edge0 = cycle + 12;
    value = '0;
    value[15:0] = oldest.seq;
    value[23:16] = 8'h01;
    value[31:28] = 4'(w);
    value[39:32] = oldest.epoch;
    value[43:40] = oldest.generation;
    schedule_ack(edge0 + offset, 0, value);
    replayed_before = replayed_count[w];
    fail_window_at(w, edge0);
    if (model.replay_list[w].size() != expected)
      fail($sformatf("release_at_failover: snapshot of %0d writes, expected %0d", model.replay_list[w].size(),
                     expected));

    // Confirm each replayed line on the alternate stream as it arrives
    ack_pause[1][w] = 0;
    polls = 0;
    while (model.replay_list[w].size() != 0 && polls < 2000) begin
      cycles(1);
      polls++;
    end
    cycles(50);
    if (replayed_count[w] - replayed_before != expected)
      fail($sformatf("release_at_failover: %0d lines of window %0d replayed, expected %0d",
                     replayed_count[w] - replayed_before, w, expected));
    return_window(w);
    ack_pause[0][w] = 0;
  endtask

  // Acknowledgment races at the link-down edge
  task automatic run_ack_race();
    acks_normal();
    flush_rate[0] = 0;
    traffic(600, ALL_WINDOWS);
    cycles(200);
    for (int offset = -3; offset <= 3; offset++) begin
      int w;
      int polls;
      longint edge0;
      received_t list[$];
      bit [63:0] value;
      w = (offset + 3 + 3 * $urandom_range(1)) % WINDOWS;
      $display("[%0t] acknowledgment at edge %0d of the failover of window %0d", $realtime, offset, w);
      ack_pause[0][w] = 1;
      ack_pause[1][w] = 1;
      polls = 0;
      while (primary_rx[w].size() < 24 && polls < 4000) begin
        cycles(1);
        polls++;
      end
      if (polls >= 4000) begin
        fail("ack_race: window never received 24 lines");
        break;
      end
      ack_auto[0] = 0;
      cycles(2);
      edge0 = cycle + 12;
      list = primary_rx[w];
      primary_rx[w].delete();

      // Confirm eight lines, then cover twelve with a flush on the next edge
      value = '0;
      value[15:0] = list[0].seq;
      value[23:16] = 8'hFF;
      value[31:28] = 4'(w);
      value[39:32] = list[0].epoch;
      value[43:40] = list[0].generation;
      scheduled_cycle.push_back(edge0 - 6);
      scheduled_stream.push_back(0);
      scheduled_value.push_back(value);
      value[15:0] = list[0].seq + 16'd12;
      value[23:16] = 8'h00;
      value[24] = 1'b1;
      scheduled_cycle.push_back(edge0 - 5);
      scheduled_stream.push_back(0);
      scheduled_value.push_back(value);

      // Confirm the next eight on both streams at the racing edge
      value = '0;
      value[15:0] = list[12].seq;
      value[23:16] = 8'hFF;
      value[31:28] = 4'(w);
      value[39:32] = list[0].epoch;
      value[43:40] = list[0].generation;
      scheduled_cycle.push_back(edge0 + offset);
      scheduled_stream.push_back(0);
      scheduled_value.push_back(value);
      scheduled_cycle.push_back(edge0 + offset);
      scheduled_stream.push_back(1);
      scheduled_value.push_back(value);

      // Drive the link low so that it is sampled at edge0
      while (cycle < edge0 - 1)
        cycles(1);
      link_ctl[w] = 1'b0;
      cycles(2);
      if (model.failovers[w] == 0 || failover_edge[w] != edge0)
        fail($sformatf("ack_race: failover of window %0d taken at edge %0d, planned %0d", w,
                       failover_edge[w], edge0));
      cycles(8);
      ack_auto[0] = 1;
      return_window(w);
      ack_pause[0][w] = 0;
      cycles(50);
    end

    // Release of the oldest write at the failover edge, with other windows taking freed lines
    for (int offset = -3; offset <= 1; offset++)
      release_at_failover((offset + 3) % WINDOWS, offset);

    // Acknowledgments that must be dropped and counted
    $display("[%0t] acknowledgments with a wrong epoch, stream or range", $realtime);
    ack_auto[0] = 0;
    ack_auto[1] = 0;
    cycles(4);
    for (int kind = 0; kind < 5; kind++) begin
      int w;
      bit [63:0] value;
      w = $urandom_range(WINDOWS - 1);
      value = '0;
      value[31:28] = 4'(w);
      value[39:32] = model.epoch[w];
      value[43:40] = model.generation;
      value[15:0] = model.next_seq[w] + 16'd9;
      value[23:16] = 8'hFF;
      case (kind)
        0: value[39:32] = model.epoch[w] + 8'd7;
        1: ;
        2: value[24] = 1'b1;
        3: begin
          value[15:0] = model.next_seq[w] - 16'd1;
          value[23:16] = 8'h01;
        end
        default: ;
      endcase
      scheduled_cycle.push_back(cycle + 2);
      scheduled_stream.push_back((kind >= 3) ? 1 : 0);
      scheduled_value.push_back(value);
      cycles(3);
    end
    ack_auto[0] = 1;
    ack_auto[1] = 1;
  endtask

  // Bitmap-only confirms across the sequence wrap
  task automatic run_watermark_wrap();
    int w;
    bit slow_seen;
    slow_seen = 0;
    w = $urandom_range(WINDOWS - 1);
    acks_normal();
    flush_rate[0] = 0;
    flush_rate[1] = 0;
    traffic(1000, 16'h1 << w);
    for (int round = 0; round < 2; round++) begin
      int target;
      int polls;
      target = round ? 66000 : 40000;
      $display("[%0t] window %0d: bitmap confirms up to %0d writes", $realtime, w, target);
      while (model.accepted[w] < target) begin
        longint start_count;
        start_count = accepted_count;
        cycles(1000);
        if (model.accepted[w] % 10000 < 1000)
          $display("[%0t] %0d writes, %0d lines per kcycle, %0d open", $realtime, model.accepted[w],
                   accepted_count - start_count, model.open_list[w].size());
        if (accepted_count - start_count < 990 && model.accepted[w] > 2000 && !slow_seen) begin
          slow_seen = 1;
          fail($sformatf("one window alone is taken at %0d lines per kcycle with %0d writes open",
                         accepted_count - start_count, model.open_list[w].size()));
        end
      end
      ack_pause[0][w] = 1;
      ack_pause[1][w] = 1;
      polls = 0;
      while (model.open_list[w].size() < 40 && polls < 1000) begin
        cycles(1);
        polls++;
      end
      fail_window(w);
      $display("[%0t] window %0d failed over at sequence %0d with %0d lines to replay", $realtime, w,
               model.next_seq[w], model.replay_list[w].size());
      if (model.replay_list[w].size() == 0)
        fail("watermark_wrap: snapshot is empty");
      cycles(200);
      return_window(w);
      ack_pause[0][w] = 0;
    end
    cycles(200);
  endtask

  // Two writes confirmed and covered just before the failover leave nothing to replay
  task automatic empty_snapshot(input int w, input int confirm_edge, input int flush_edge, input int later = 0);
    int polls;
    longint edge0;
    longint replayed_before;
    bit [15:0] first;
    bit [7:0] line_epoch;
    bit [3:0] line_generation;
    bit [63:0] value;
    bit [31:0] path;
    first = model.next_seq[w];
    $display("[%0t] window %0d: sequences %0d and %0d, confirm at edge %0d, flush at edge %0d of a failover",
             $realtime, w, first, first + 16'd1, confirm_edge, flush_edge);
    ack_pause[0][w] = 1;
    ack_pause[1][w] = 1;
    offer_writes(w, 2);
    polls = 0;
    while (primary_rx[w].size() < 2 && polls < 200) begin
      cycles(1);
      polls++;
    end
    if (primary_rx[w].size() != 2 || model.open_list[w].size() != 2) begin
      fail($sformatf("empty_snapshot: window %0d received %0d of its 2 lines", w, primary_rx[w].size()));
      return;
    end
    line_epoch = primary_rx[w][0].epoch;
    line_generation = primary_rx[w][0].generation;
    primary_rx[w].delete();

    // Confirm the second write and flush past both
    edge0 = cycle + 12;
    value = '0;
    value[15:0] = first + 16'd1;
    value[23:16] = 8'h01;
    value[31:28] = 4'(w);
    value[39:32] = line_epoch;
    value[43:40] = line_generation;
    schedule_ack(edge0 + confirm_edge, 0, value);
    value[15:0] = first + 16'd2;
    value[23:16] = 8'h00;
    value[24] = 1'b1;
    schedule_ack(edge0 + flush_edge, 0, value);
    replayed_before = replayed_count[w];
    fail_window_at(w, edge0);
    if (model.open_list[w].size() != 0)
      fail($sformatf("empty_snapshot: %0d writes of window %0d still open at the failover",
                     model.open_list[w].size(), w));

    // Send later writes through the alternate reader, confirming each as it arrives
    cycles(40);
    if (later > 0) begin
      ack_pause[1][w] = 0;
      offer_writes(w, later);
      polls = 0;
      while (model.replay_list[w].size() != 0 && polls < 500) begin
        cycles(1);
        polls++;
      end
    end

    // Request the return with the link still down, then raise the link
    ahb_write(REG_RETURN, 32'h1 << w);
    cycles(40);
    ahb_expect(REG_PATH, 32'h1 << w, 32'h1 << w, "PATH with an empty snapshot and the link down");
    link_ctl[w] = 1'b1;
    polls = 0;
    do begin
      ahb_read(REG_PATH, path);
      polls++;
    end while (path[w] && polls < 200);
    if (path[w])
      fail($sformatf("empty_snapshot: window %0d never returned, sequences %0d and %0d not released", w,
                     first, first + 16'd1));
    else begin
      model.returned(w);
      $display("[%0t] window %0d back on its primary path, %0d lines replayed", $realtime, w, later);
    end
    if (replayed_count[w] - replayed_before != later)
      fail($sformatf("empty_snapshot: %0d lines of window %0d on the alternate egress, expected %0d",
                     replayed_count[w] - replayed_before, w, later));
    alternate_rx[w].delete();
    ack_pause[0][w] = 0;
    ack_pause[1][w] = 0;
    cycles(20);
  endtask

  // Return request while the link falls again
  task automatic run_return_relink();
    int base;
    acks_normal();

    // Empty snapshots, from sequence 0 on three windows first, then again on the first two of them
    base = $urandom_range(WINDOWS - 1);
    empty_snapshot(base, -3, -2);
    empty_snapshot((base + 1) % WINDOWS, -3, -2, 3);
    empty_snapshot((base + 2) % WINDOWS, -2, -3);
    empty_snapshot(base, -2, -1);
    empty_snapshot((base + 1) % WINDOWS, -1, -2);

    traffic(700, ALL_WINDOWS);
    cycles(300);
    for (int round = 0; round < 3; round++) begin
      int w;
      int polls;
      bit [31:0] value;
      longint failovers_before;
      w = (round * 3 + $urandom_range(2)) % WINDOWS;
      $display("[%0t] return of window %0d with the link falling while it waits", $realtime, w);
      ack_pause[1][w] = 1;
      fail_window(w);
      cycles(60);
      link_ctl[w] = 1'b1;
      cycles(40);
      hold_window_writes(w);
      if (model.open_list[w].size() == 0)
        fail("return_relink: nothing outstanding to hold the return");
      ahb_write(REG_RETURN, 32'h1 << w);
      hcycles(8);
      ahb_expect(REG_RETURN, 32'h1 << w, 32'h1 << w, "RETURN while waiting");
      link_ctl[w] = 1'b0;
      if (round == 2) begin
        // Bounce the link while the request waits
        cycles(20);
        link_ctl[w] = 1'b1;
        cycles(3);
        link_ctl[w] = 1'b0;
      end
      cycles(4);
      failovers_before = model.failover_count;
      ack_pause[1][w] = 0;
      polls = 0;
      while (model.open_list[w].size() != 0 && polls < 5000) begin
        cycles(1);
        polls++;
      end
      cycles(300);
      ahb_expect(REG_PATH, 32'h1 << w, 32'h1 << w, "PATH with the link down");
      ahb_expect(REG_RETURN, 32'h1 << w, 32'h1 << w, "RETURN with the link down");
      if (model.failover_count != failovers_before)
        fail("return_relink: a failover was taken while the window was on its alternate path");
      link_ctl[w] = 1'b1;
      polls = 0;
      do begin
        ahb_read(REG_PATH, value);
        polls++;
      end while (value[w] && polls < 200);
      if (value[w])
        fail($sformatf("return_relink: window %0d never returned once its link was up", w));
      else
        model.returned(w);
      alternate_rx[w].delete();
      ahb_expect(REG_RETURN, 32'h0, 32'h1 << w, "RETURN after the return");
      window_hold[w] = 0;
      cycles(200);
    end

    // A request for a window on its primary path is discarded
    ahb_write(REG_RETURN, 32'h1 << 1);
    hcycles(20);
    ahb_expect(REG_RETURN, 32'h0, 32'h2, "RETURN for a primary window");
    ahb_expect(REG_PATH, 32'h0, 32'(ALL_WINDOWS), "PATH after a discarded return");
    cycles(200);

    // A later link-down still fails over
    begin
      int w;
      w = $urandom_range(WINDOWS - 1);
      fail_window(w);
      cycles(200);
      return_window(w);
    end
    cycles(100);
  endtask

  // Dense out-of-order confirms with the buffer near full
  task automatic fill_check(input bit [15:0] windows_on, input string text);
    int polls;
    int waiting;
    int lines;
    ack_auto[0] = 0;
    ack_auto[1] = 0;
    traffic(1000, windows_on);
    polls = 0;
    while (stall_count < 200 && polls < 5000) begin
      cycles(1);
      polls++;
    end

    // Check that the write at the issue stage finds its window or the buffer full. With no read in flight
    // a write takes the bank with more free lines, so one bank runs out only together with the other, and
    // a lost line shows as a stop below 512.
    waiting = blocked_window();
    lines = model.open_total() - PIPELINE_SLACK;
    if (stall_count < 200)
      fail($sformatf("%s: the ingress never stopped, %0d writes unconfirmed", text, model.open_total()));
    else if (waiting >= WINDOWS)
      fail($sformatf("%s: the ingress stops with no write waiting at the issue stage", text));
    else if (issued(waiting) == WINDOW_SLOTS)
      $display("[%0t] %s: the ingress stops at %0d issued writes, window %0d full", $realtime, text, lines,
               waiting);
    else if (lines == BUFFER_LINES)
      $display("[%0t] %s: the ingress stops at %0d issued writes, both banks full", $realtime, text, lines);
    else
      fail($sformatf("%s: the ingress stops at %0d issued writes, window %0d at the issue stage holding %0d",
                     text, lines, waiting, issued(waiting)));
    ingress_on = 0;
    ack_auto[0] = 1;
    ack_auto[1] = 1;
    while (in_valid === 1'b1 || model.open_total() != 0)
      cycles(1);
    cycles(20);
  endtask

  // A window holding 128 writes stops only its own writes
  task automatic full_window_alone(input int w);
    int polls;
    longint taken_before;
    bit [15:0] others;
    others = ALL_WINDOWS & ~(16'h1 << w);
    settle_window(w);
    ack_pause[0][w] = 1;
    burst_writes(w, WINDOW_SLOTS);
    polls = 0;
    while (primary_rx[w].size() != WINDOW_SLOTS && polls < 2000) begin
      cycles(1);
      polls++;
    end
    if (primary_rx[w].size() != WINDOW_SLOTS)
      fail($sformatf("full_window_alone: %0d of the %0d writes of window %0d left on the primary egress",
                     primary_rx[w].size(), WINDOW_SLOTS, w));

    // Send writes to the other windows only, so none waits behind the full one
    taken_before = accepted_count;
    traffic(1000, others);
    cycles(600);
    ingress_on = 0;
    $display("[%0t] window %0d full: %0d writes of the other windows taken in 600 cycles", $realtime, w,
             accepted_count - taken_before);
    if (accepted_count - taken_before < 580)
      fail($sformatf("with window %0d full, only %0d writes of other windows taken in 600 cycles", w,
                     accepted_count - taken_before));
    if (model.held(w) != WINDOW_SLOTS)
      fail($sformatf("full_window_alone: window %0d holds %0d writes", w, model.held(w)));
    hold_window_writes(w);
    settle_window(w);
    window_hold[w] = 0;
  endtask

  // Confirm eight writes of every window in turn, one window per edge, with the buffer held full. A window
  // releases at most one line per cycle, so with at most eight windows each one still holds a confirmed
  // line at its oldest when its next confirm lands, and every window offers a release on the same edges.
  task automatic coalesced_burst();
    int depth;
    int rounds;
    int lines;
    int polls;
    int most;
    longint edge0;
    longint taken_before;
    longint results_before[3];

    // Fill every window evenly until the ingress stops
    ack_auto[0] = 0;
    ack_auto[1] = 0;
    rotate_windows = 1;
    traffic(1000, ALL_WINDOWS);
    polls = 0;
    while (stall_count < 100 && polls < 5000) begin
      cycles(1);
      polls++;
    end
    if (stall_count < 100) begin
      fail($sformatf("coalesced_burst: the ingress never stopped, %0d writes unconfirmed", model.open_total()));
      return;
    end
    cycles(20);

    // Confirm from the oldest received line of each window, as deep as the shallowest window allows
    depth = WINDOW_SLOTS;
    for (int w = 0; w < WINDOWS; w++)
      if (primary_rx[w].size() < depth)
        depth = primary_rx[w].size();
    rounds = depth / 8;
    lines = 8 * rounds * WINDOWS;
    edge0 = cycle + 4;
    for (int round = 0; round < rounds; round++)
      for (int w = 0; w < WINDOWS; w++) begin
        received_t first;
        bit [63:0] value;
        first = primary_rx[w][8 * round];
        if (primary_rx[w][8 * round + 7].seq != first.seq + 16'd7)
          fail($sformatf("coalesced_burst: window %0d received sequences %0d and %0d eight lines apart", w,
                         first.seq, primary_rx[w][8 * round + 7].seq));
        value = '0;
        value[15:0] = first.seq;
        value[23:16] = 8'hFF;
        value[31:28] = 4'(w);
        value[39:32] = first.epoch;
        value[43:40] = first.generation;
        schedule_ack(edge0 + round * WINDOWS + w, 0, value);
      end
    for (int w = 0; w < WINDOWS; w++)
      repeat (8 * rounds)
        void'(primary_rx[w].pop_front());

    // Count the windows that must hold a confirmed line on one edge: confirms land two edges after they are
    // sampled, and a window releases at most one line per cycle from its first confirm on
    most = 0;
    for (longint t = edge0 + 2; t < edge0 + 2 + rounds * WINDOWS; t++) begin
      int holding;
      holding = 0;
      for (int w = 0; w < WINDOWS; w++) begin
        longint landed;
        longint released;
        landed = (t >= edge0 + 2 + w) ? (t - edge0 - 2 - w) / WINDOWS + 1 : 0;
        if (landed > rounds)
          landed = rounds;
        released = (landed > 0) ? t - edge0 - 2 - w : 0;
        if (8 * landed > released)
          holding++;
      end
      if (holding > most)
        most = holding;
    end

    // Check that every confirm is taken and the freed lines take new writes
    results_before = ack_results;
    taken_before = accepted_count;
    polls = 0;
    while (accepted_count - taken_before < lines && polls < 4 * lines + 500) begin
      cycles(1);
      polls++;
    end
    $display("[%0t] coalesced_burst: %0d confirms of eight over %0d windows, %0d releasing on one edge",
             $realtime, rounds * WINDOWS, WINDOWS, most);
    $display("[%0t] coalesced_burst: %0d writes taken in %0d cycles behind %0d confirmed lines", $realtime,
             accepted_count - taken_before, polls, lines);
    if (rounds == 0)
      fail($sformatf("coalesced_burst: a window holds only %0d received lines", depth));
    if (most != WINDOWS)
      fail($sformatf("coalesced_burst: only %0d of %0d windows release on one edge", most, WINDOWS));
    if (ack_results[ACK_TAKEN] - results_before[ACK_TAKEN] != rounds * WINDOWS ||
        ack_results[ACK_DROPPED] != results_before[ACK_DROPPED] ||
        ack_results[ACK_UNSURE] != results_before[ACK_UNSURE])
      fail($sformatf("coalesced_burst: %0d of %0d confirms taken", ack_results[ACK_TAKEN] -
                     results_before[ACK_TAKEN], rounds * WINDOWS));
    if (accepted_count - taken_before < lines)
      fail($sformatf("coalesced_burst: %0d lines confirmed and only %0d writes taken after them", lines,
                     accepted_count - taken_before));

    // Release everything
    ingress_on = 0;
    rotate_windows = 0;
    ack_auto[0] = 1;
    ack_auto[1] = 1;
    while (in_valid === 1'b1 || model.open_total() != 0)
      cycles(1);
    cycles(20);
  endtask

  task automatic run_dense_reclaim();
    acks_normal();

    // Capacity of the buffer and of one window
    fill_check(ALL_WINDOWS, "all windows");
    fill_check(16'h1 << $urandom_range(WINDOWS - 1), "one window");

    // Every window releasing at once
    coalesced_burst();

    ack_scatter[0] = 1;
    ack_scatter[1] = 1;
    flush_rate[0] = 20;
    flush_rate[1] = 20;
    ack_batch = WINDOW_SLOTS - 16;
    ack_total = CAPACITY - 64;
    pe_ready_rate = 1000;
    ae_ready_rate = 1000;
    traffic(1000, ALL_WINDOWS);
    measure_fill = 1;
    for (int round = 0; round < 6; round++) begin
      int w;
      int most;
      cycles(700);
      most = 0;
      w = 0;
      for (int i = 0; i < WINDOWS; i++)
        if (model.open_list[i].size() > most) begin
          most = model.open_list[i].size();
          w = i;
        end
      $display("[%0t] %0d lines held; window %0d fails over with %0d open", $realtime, model.held_total(),
               w, most);
      fail_window(w);
      cycles(400);
      return_window(w);
    end
    measure_fill = 0;
    $display("[%0t] %0d of %0d cycles with at least %0d lines held", $realtime, full_cycles,
             fill_cycles, CAPACITY - 64);

    // Each window full in turn while the others run
    ingress_on = 0;
    acks_normal();
    for (int w = 0; w < WINDOWS; w++)
      full_window_alone(w);

    // The capacity is still whole, so no line was lost
    fill_check(ALL_WINDOWS, "all windows at the end");
  endtask

  // Full-rate ingress while windows fail over
  task automatic run_failover_load();
    acks_normal();
    flush_rate[0] = 150;
    flush_rate[1] = 150;
    pe_ready_rate = 970;
    ae_ready_rate = 900;
    bad_rate = 10;
    traffic(1000, ALL_WINDOWS);
    cycles(300);
    for (int round = 0; round < 5; round++) begin
      int first;
      int second;
      first = $urandom_range(WINDOWS - 1);
      second = (first + 1 + $urandom_range(WINDOWS - 2)) % WINDOWS;
      $display("[%0t] windows %0d and %0d fail over together", $realtime, first, second);
      link_ctl[first] = 1'b0;
      link_ctl[second] = 1'b0;
      cycles(250 + $urandom_range(300));
      return_window(first);
      cycles($urandom_range(100));
      return_window(second);
      cycles(100);
    end
    bad_rate = 0;
    stalled_alternate();
  endtask

  // Every window fails over at once with the alternate egress stalled, so that the reader must stop
  // before the alternate buffer overflows
  task automatic stalled_alternate();
    int polls;
    longint replayed_before[WINDOWS];
    ingress_on = 0;
    pe_ready_rate = 1000;
    for (int w = 0; w < WINDOWS; w++)
      if (model.alternate[w])
        return_window(w);
    for (int w = 0; w < WINDOWS; w++)
      settle_window(w);
    for (int w = 0; w < WINDOWS; w++) begin
      ack_pause[0][w] = 1;
      ack_pause[1][w] = 1;
      primary_rx[w].delete();
      burst_writes(w, 40);
      wait_received(w, 40, "stalled_alternate");
      replayed_before[w] = replayed_count[w];
    end
    $display("[%0t] all windows fail over with ae_ready low", $realtime);
    ae_ready_rate = 0;
    link_ctl = '0;
    cycles(300);
    ae_ready_rate = 200;
    cycles(300);
    ae_ready_rate = 1000;
    polls = 0;
    while (model.lines_owed() && polls < 3000) begin
      cycles(1);
      polls++;
    end
    cycles(40);
    for (int w = 0; w < WINDOWS; w++) begin
      if (replayed_count[w] - replayed_before[w] != 40)
        fail($sformatf("stalled_alternate: %0d lines of window %0d replayed, expected 40",
                       replayed_count[w] - replayed_before[w], w));
      ack_pause[0][w] = 0;
    end
    for (int w = 0; w < WINDOWS; w++)
      return_window(w);
  endtask

  // Register map, interrupts and committed translation
  task automatic run_registers();
    bit [31:0] value;
    bit [63:0] first_set[16];
    bit [63:0] second_value;
    int w;

    $display("[%0t] register map", $realtime);
    ahb_expect(REG_ID, {16'h5E61, 8'h01, 8'(WINDOWS)}, '1, "ID");
    ahb_expect(REG_STATUS, 32'h4, 32'h7, "STATUS");
    ahb_expect(REG_COMMIT, 32'h0, '1, "COMMIT");
    ahb_expect(REG_PATH, 32'h0, '1, "PATH");
    ahb_expect(REG_RETURN, 32'h0, '1, "RETURN");

    // RETURN bits above the last window are not kept and move no window
    ahb_write(REG_RETURN, ~32'(ALL_WINDOWS));
    ahb_expect(REG_RETURN, 32'h0, '1, "RETURN after writing the bits above the windows");
    ahb_expect(REG_PATH, 32'h0, '1, "PATH after writing RETURN above the windows");

    for (int i = 0; i < 16; i++) begin
      bit [31:0] data;
      int word;
      data = $urandom;
      word = $urandom_range(2 * WINDOWS - 1);
      ahb_write_then_read(REG_OFFSET + 12'(4 * word), data, value);
      staged_offset[word / 2][32 * (word % 2) +: 32] = data;
      if (value !== data)
        fail($sformatf("back-to-back read returned %h after writing %h", value, data));
    end

    // Then every OFFSET word once, since the random picks miss some at eight windows
    for (int word = 0; word < 2 * WINDOWS; word++) begin
      bit [31:0] data;
      data = $urandom;
      ahb_write_then_read(REG_OFFSET + 12'(4 * word), data, value);
      staged_offset[word / 2][32 * (word % 2) +: 32] = data;
      if (value !== data)
        fail($sformatf("back-to-back read of OFFSET word %0d returned %h after writing %h", word, value, data));
    end
    for (int i = 0; i < WINDOWS; i++) begin
      ahb_expect(REG_OFFSET + 12'(8 * i), staged_offset[i][31:0], '1, "OFFSET_LO");
      ahb_expect(REG_OFFSET + 12'(8 * i + 4), staged_offset[i][63:32], '1, "OFFSET_HI");
    end
    ahb_write(12'h038, 32'hFFFF_FFFF);
    ahb_expect(12'h038, 32'h0, '1, "unlisted 0x038");
    ahb_write(12'h01C, 32'hFFFF_FFFF);
    ahb_expect(12'h01C, 32'h0, '1, "unlisted 0x01C");
    ahb_write(REG_OFFSET + 12'(8 * WINDOWS), 32'hFFFF_FFFF);
    ahb_expect(REG_OFFSET + 12'(8 * WINDOWS), 32'h0, '1, "OFFSET beyond WINDOWS");

    // Every word of the offset range above the last window
    for (int address = 'h100 + 8 * WINDOWS; address < 'h200; address += 4) begin
      ahb_write(12'(address), 32'hFFFF_FFFF);
      ahb_expect(12'(address), 32'h0, '1, $sformatf("unlisted 0x%03h above the windows", address));
    end
    ahb_write(12'hFFC, 32'hFFFF_FFFF);
    ahb_expect(12'hFFC, 32'h0, '1, "unlisted 0xFFC");

    // Sub-word address: the access goes to the word holding it
    ahb_write(REG_OFFSET + 12'h2, 32'hA5A5_0001);
    ahb_expect(REG_OFFSET, 32'hA5A5_0001, '1, "OFFSET_LO[0] written at byte 2");
    staged_offset[0][31:0] = 32'hA5A5_0001;

    // Restore the committed set in the staged registers
    for (int i = 0; i < WINDOWS; i++)
      write_offset(i, committed_offset[i]);

    // Interrupt enable and status
    ahb_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    ahb_expect(REG_IRQ_ENABLE, 32'hF, 32'hF, "IRQ_ENABLE");
    ahb_expect(REG_IRQ_STATUS, 32'h0, 32'hF, "IRQ_STATUS after configuration");
    hcycles(2);
    if (irq !== 1'b0)
      fail("irq high with nothing flagged");

    // Bad-window writes and a dropped acknowledgment
    $display("[%0t] bad windows and a dropped acknowledgment", $realtime);
    acks_normal();
    bad_rate = 200;
    traffic(300, ALL_WINDOWS);
    cycles(400);
    bad_rate = 0;
    ingress_on = 0;

    // Then one write to each window number from WINDOWS to 15
    begin
      longint bad_before;
      bad_before = model.bad_writes;
      for (int i = WINDOWS; i < 16; i++)
        bad_write_now(i);
      if (model.bad_writes - bad_before != 16 - WINDOWS)
        fail($sformatf("%0d bad writes taken for the %0d window numbers from %0d to 15",
                       model.bad_writes - bad_before, 16 - WINDOWS, WINDOWS));
      if (bad_windows_taken != 16'(~ALL_WINDOWS))
        fail($sformatf("bad writes taken for window numbers %b, expected %b", bad_windows_taken,
                       16'(~ALL_WINDOWS)));
    end
    cycles(50);
    hcycles(30);
    ahb_expect(REG_BAD_WRITES, 32'(model.bad_writes), '1, "BAD_WRITES");
    ahb_expect(REG_IRQ_STATUS, 32'h4, 32'h4, "IRQ_STATUS.BAD_WRITE");
    scheduled_cycle.push_back(cycle + 3);
    scheduled_stream.push_back(0);
    scheduled_value.push_back({24'h0, 8'h0, 4'hC, 28'h0});
    cycles(20);
    hcycles(30);
    ahb_expect(REG_IRQ_STATUS, 32'h6, 32'h6, "IRQ_STATUS.ACK_DROP");
    hcycles(2);
    if (irq !== 1'b1)
      fail("irq low with BAD_WRITE and ACK_DROP flagged and enabled");
    ahb_write(REG_IRQ_STATUS, 32'h6);
    ahb_expect(REG_IRQ_STATUS, 32'h0, 32'hF, "IRQ_STATUS after clearing");
    hcycles(3);
    if (irq !== 1'b0)
      fail("irq stays high after IRQ_STATUS was cleared");

    // One acknowledgment to each window number from WINDOWS to 15, each dropped and counted
    begin
      bit [31:0] dropped_before;
      bit [31:0] dropped_after;
      ack_auto[0] = 0;
      ack_auto[1] = 0;
      settled_read(REG_ACKS_DROPPED, dropped_before);
      for (int i = WINDOWS; i < 16; i++)
        schedule_ack(cycle + 3 + i, i % 2, ack_word(i, 16'd0, 8'hFF, 0));
      settled_read(REG_ACKS_DROPPED, dropped_after);
      if (dropped_after - dropped_before != 32'(16 - WINDOWS))
        fail($sformatf("ACKS_DROPPED rose by %0d after acknowledgments to the %0d window numbers from %0d to 15",
                       dropped_after - dropped_before, 16 - WINDOWS, WINDOWS));
      ahb_write(REG_IRQ_STATUS, 32'h2);
      ack_auto[0] = 1;
      ack_auto[1] = 1;
    end

    // Translation uses the committed set only
    for (int i = 0; i < WINDOWS; i++)
      first_set[i] = committed_offset[i];
    w = $urandom_range(WINDOWS - 1);
    second_value = {$urandom, $urandom};
    $display("[%0t] window %0d fails over between the two OFFSET word writes", $realtime, w);
    ahb_write(REG_OFFSET + 12'(8 * w), second_value[31:0]);
    staged_offset[w][31:0] = second_value[31:0];
    probe_translation(w, 12, "registers");
    hcycles(20);
    ahb_expect(REG_IRQ_STATUS, 32'h1, 32'h1, "IRQ_STATUS.FAILOVER");
    traffic(300, 16'h1 << w);
    cycles(30);
    ahb_write(REG_OFFSET + 12'(8 * w + 4), second_value[63:32]);
    staged_offset[w][63:32] = second_value[63:32];
    cycles(60);

    // The commit lands while lines of the window are replayed: either set, never a mix
    ahb_write(REG_COMMIT, 32'h1);
    for (int i = 0; i < 16; i++)
      committed_offset[i] = staged_offset[i];
    model.set_offset_either(w, first_set[w], second_value);
    wait_config_idle("registers");
    model.set_offset(w, second_value);
    cycles(60);
    ingress_on = 0;
    return_window(w);
    hcycles(20);
    ahb_expect(REG_IRQ_STATUS, 32'h9, 32'h9, "IRQ_STATUS.FAILOVER and RETURNED");
    ahb_write(REG_IRQ_STATUS, 32'hF);
    ahb_write(REG_IRQ_ENABLE, 32'h0);
    hcycles(3);
    if (irq !== 1'b0)
      fail("irq high with every enable clear");

    // The new committed offset on the next failover
    probe_translation(w, 10, "registers");
    return_window(w);

    // A commit during a delivery is delivered again, so the last one wins
    $display("[%0t] two commits back to back", $realtime);
    write_offset(w, {$urandom, $urandom});
    ahb_write(REG_COMMIT, 32'h1);
    write_offset(w, {$urandom, $urandom});
    ahb_write(REG_COMMIT, 32'h1);
    for (int i = 0; i < 16; i++)
      committed_offset[i] = staged_offset[i];
    wait_config_idle("second commit");
    model.set_offset(w, committed_offset[w]);
    probe_translation(w, 6, "registers");
    return_window(w);
    ahb_expect(REG_STATUS, 32'h4, 32'h7, "STATUS at the end");
  endtask

  // Core reset alone
  task automatic run_reset_core();
    acks_normal();
    pe_ready_rate = 950;
    ae_ready_rate = 950;

    // Resets in mid-traffic, with a failed window and writes offered throughout
    for (int round = 0; round < 4; round++) begin
      int w;
      bit [3:0] generation_before;
      w = $urandom_range(WINDOWS - 1);
      traffic(1000, ALL_WINDOWS);
      cycles(200 + $urandom_range(200));
      fail_window(w);
      cycles(20 + $urandom_range(60));
      $display("[%0t] core reset in mid-traffic, window %0d on its alternate path", $realtime, w);
      generation_before = model.generation;
      if (round == 2)
        write_offset(w, {$urandom, $urandom});
      junk_acks = 1;
      if (round == 3) begin
        // Hold this reset long enough to see it in STATUS
        fork
          begin
            @(negedge clk);
            rst_n = 1'b0;
            #(60.0);
            @(negedge clk);
            rst_n = 1'b1;
          end
          begin
            #(40.0);
            ahb_expect(REG_STATUS, 32'h1, 32'h5, "STATUS during a core reset");
          end
        join
      end else
      fork
        pulse_core_reset();
        begin
          cycles(3);
          if (round == 1) begin
            // A RETURN written during the core reset is discarded
            ahb_write(REG_RETURN, 32'h1 << w);
          end
          if (round == 2) begin
            // A COMMIT written during the core reset is delivered afterwards
            ahb_write(REG_COMMIT, 32'h1);
            for (int i = 0; i < 16; i++)
              committed_offset[i] = staged_offset[i];
          end
        end
      join
      junk_acks = 0;
      link_ctl[w] = 1'b1;
      wait_core_ready("core reset");
      for (int i = 0; i < WINDOWS; i++)
        model.set_offset(i, committed_offset[i]);
      expect_generation(generation_before + 4'd1, "core reset in mid-traffic");
      cycles(100);
      ahb_expect(REG_PATH, 32'h0, 32'(ALL_WINDOWS), "PATH after a core reset");
      ahb_expect(REG_RETURN, 32'h0, 32'(ALL_WINDOWS), "RETURN after a core reset");
      probe_translation(w, 8, "core reset");
      return_window(w);
    end
    drain(5000);
    check_counters("after core resets");

    // Sweep the reset over a configuration delivery
    traffic(0, ALL_WINDOWS);
    for (int step = 0; step < 48; step++) begin
      int w;
      bit [3:0] generation_before;
      w = step % WINDOWS;
      generation_before = model.generation;
      if (step % 8 == 0)
        $display("[%0t] core reset %0d to %0d clk cycles after a COMMIT", $realtime, step, step + 7);
      write_offset(w, {$urandom, $urandom});
      ahb_write(REG_COMMIT, 32'h1);
      for (int i = 0; i < 16; i++)
        committed_offset[i] = staged_offset[i];
      traffic(1000, 16'h1 << w);
      repeat (step)
        @(posedge clk);
      pulse_core_reset();
      wait_core_ready("core reset sweep");
      for (int i = 0; i < WINDOWS; i++)
        model.set_offset(i, committed_offset[i]);
      expect_generation(generation_before + 4'd1, "core reset sweep");
      probe_translation(w, 3, "core reset sweep");
      ingress_on = 0;
      link_ctl[w] = 1'b1;
    end
    begin
      bit [3:0] generation_before;
      generation_before = model.generation;
      pulse_core_reset();
      wait_core_ready("last core reset");
      for (int i = 0; i < WINDOWS; i++)
        model.set_offset(i, committed_offset[i]);
      expect_generation(generation_before + 4'd1, "last core reset");
    end
    traffic(1000, ALL_WINDOWS);
    cycles(300);
  endtask

  // Fabric reset alone
  task automatic run_reset_fabric();
    bit [31:0] value;
    acks_normal();
    traffic(800, ALL_WINDOWS);

    // Fabric resets in mid-traffic; the core keeps its configuration
    for (int round = 0; round < 3; round++) begin
      int w;
      w = $urandom_range(WINDOWS - 1);
      ahb_write(REG_IRQ_ENABLE, 32'hF);
      cycles(200 + $urandom_range(200));
      $display("[%0t] fabric reset in mid-traffic, window %0d fails over during it", $realtime, w);
      fork
        pulse_fabric_reset();
        begin
          hcycles(4);
          ack_pause[1][w] = 1;
          fail_window(w);
        end
      join
      fabric_reset_shadow();

      // Access in the first hclk cycle after the reset ends
      ahb_write(REG_OFFSET + 12'(8 * w), 32'h1234_5670 + 32'(round), 1);
      staged_offset[w][31:0] = 32'h1234_5670 + 32'(round);
      ahb_expect(REG_OFFSET + 12'(8 * w), 32'h1234_5670 + 32'(round), '1, "OFFSET_LO after a fabric reset");
      ahb_expect(REG_IRQ_ENABLE, 32'h0, 32'hF, "IRQ_ENABLE after a fabric reset");
      ahb_expect(REG_STATUS, 32'h4, 32'h5, "STATUS after a fabric reset");
      expect_generation(model.generation, "fabric reset in mid-traffic");
      hcycles(40);
      ahb_expect(REG_IRQ_STATUS, 32'h0, 32'hF, "IRQ_STATUS after a fabric reset");
      ahb_expect(REG_FAILOVERS, 32'(model.failover_count), '1, "FAILOVERS after a fabric reset");
      cycles(100);
      return_window(w);
      hcycles(20);
      ahb_expect(REG_IRQ_STATUS, 32'h0, 32'h1, "IRQ_STATUS.FAILOVER after a fabric reset");
      ahb_expect(REG_IRQ_STATUS, 32'h8, 32'h8, "IRQ_STATUS.RETURNED after a fabric reset");
      ahb_write(REG_IRQ_STATUS, 32'hF);
      hcycles(200);
      ahb_expect(REG_IRQ_STATUS, 32'h0, 32'hD, "IRQ_STATUS with no new event");
      ahb_expect(REG_FAILOVERS, 32'(model.failover_count), '1, "FAILOVERS");
    end
    drain(5000);
    check_counters("after fabric resets");

    // Restore a full staged set
    for (int i = 0; i < WINDOWS; i++)
      write_offset(i, model.offset[i]);

    // Sweep the reset over a configuration delivery
    for (int step = 0; step < 24; step++) begin
      int w;
      bit [63:0] old_offset;
      bit [63:0] new_offset;
      w = step % WINDOWS;
      if (step % 8 == 0)
        $display("[%0t] fabric reset %0d to %0d hclk cycles after a COMMIT", $realtime, step, step + 7);
      old_offset = model.offset[w];
      new_offset = old_offset ^ {$urandom | 32'h1, $urandom | 32'h1};
      write_offset(w, new_offset);
      ahb_write(REG_COMMIT, 32'h1);
      repeat (step)
        @(posedge hclk);
      pulse_fabric_reset();
      fabric_reset_shadow();
      model.set_offset_either(w, old_offset, new_offset);
      wait_fabric_ready();
      expect_generation(model.generation, "fabric reset sweep");
      probe_translation(w, 3, "fabric reset sweep");
      return_window(w);

      // Write the full set again, as software does after a fabric reset
      for (int i = 0; i < WINDOWS; i++)
        write_offset(i, (i == w) ? new_offset : model.offset[i]);
      commit_offsets("fabric reset sweep");
    end
    traffic(800, ALL_WINDOWS);
    cycles(300);
  endtask

  // Both resets together
  task automatic run_reset_both();
    acks_normal();
    traffic(1000, ALL_WINDOWS);
    for (int round = 0; round < 2; round++) begin
      cycles(300 + $urandom_range(200));
      $display("[%0t] both resets in mid-traffic", $realtime);
      junk_acks = 1;
      fork
        pulse_core_reset();
        begin
          pulse_fabric_reset();
          ahb_write(REG_IRQ_ENABLE, 32'h5, 1);
        end
      join
      junk_acks = 0;
      fabric_reset_shadow();
      ahb_expect(REG_IRQ_ENABLE, 32'h5, 32'hF, "IRQ_ENABLE written in the first cycle after reset");
      ahb_write(REG_IRQ_ENABLE, 32'h0);
      for (int i = 0; i < WINDOWS; i++)
        model.set_offset(i, '0);
      wait_core_ready("both resets");
      wait_fabric_ready();
      expect_generation(4'd1, "both resets in mid-traffic");
      ahb_expect(REG_ID, {16'h5E61, 8'h01, 8'(WINDOWS)}, '1, "ID after both resets");
      cycles(200);
      probe_translation($urandom_range(WINDOWS - 1), 4, "both resets");
      drain(5000);
      check_counters("after both resets");
      for (int i = 0; i < WINDOWS; i++)
        if (model.alternate[i])
          return_window(i);
      traffic(1000, ALL_WINDOWS);
    end

    // Sweep both resets over a configuration delivery
    ingress_on = 0;
    for (int step = 0; step < 32; step++) begin
      int w;
      w = step % WINDOWS;
      if (step % 8 == 0)
        $display("[%0t] both resets %0d to %0d clk cycles after a COMMIT", $realtime, step, step + 7);
      write_offset(w, {$urandom, $urandom});
      ahb_write(REG_COMMIT, 32'h1);
      repeat (step)
        @(posedge clk);
      fork
        pulse_core_reset();
        pulse_fabric_reset();
      join
      fabric_reset_shadow();
      for (int i = 0; i < WINDOWS; i++)
        model.set_offset(i, '0);
      traffic(1000, 16'h1 << w);
      wait_core_ready("both resets sweep");
      wait_fabric_ready();
      expect_generation(4'd1, "both resets sweep");
      probe_translation(w, 3, "both resets sweep");
      ingress_on = 0;
      link_ctl[w] = 1'b1;
    end
    fork
      pulse_core_reset();
      pulse_fabric_reset();
    join
    wait_core_ready("last both resets");
    wait_fabric_ready();
    configure_random();
    traffic(1000, ALL_WINDOWS);
    cycles(300);
  endtask

  // One transfer with its address phase at edge L + offset, where L is the first hclk edge at which
  // hresetn is sampled low, in a fabric reset of length hclk cycles (first sampled high at L + length).
  // Kind 0 reads ID, kind 1 writes OFFSET_LO of a window and kind 2 writes IRQ_ENABLE, each written
  // value then read back.
  task automatic transfer_across_reset(input int length, input int offset, input int kind);
    bit [11:0] address;
    bit [31:0] data;
    bit [31:0] mask;
    bit [31:0] value;
    string name;
    longint low_edge;
    longint high_edge;
    longint address_edge;
    longint done_edge;
    longint expected_done;
    int w;

    // Pick the register and a value that differs from its reset value
    w = $urandom_range(WINDOWS - 1);
    case (kind)
      0: begin
        address = REG_ID;
        name = "read of ID";
        data = {16'h5E61, 8'h01, 8'(WINDOWS)};
        mask = '1;
      end
      1: begin
        address = REG_OFFSET + 12'(8 * w);
        name = $sformatf("write of OFFSET_LO[%0d]", w);
        data = {8'(length), 8'(offset), 16'($urandom) | 16'h1};
        mask = '1;
      end
      default: begin
        address = REG_IRQ_ENABLE;
        name = "write of IRQ_ENABLE";
        data = {28'($urandom), 4'(offset % 15 + 1)};
        mask = 32'hF;
      end
    endcase

    // Let the block run out of reset for a while
    wait_fabric_ready();
    hcycles(8 + $urandom_range(8));
    while (ahb_busy)
      @(posedge hclk);

    @(negedge hclk);
    low_edge = hcycle + 1;
    high_edge = low_edge + length;
    hresetn = 1'b0;
    fork
      begin
        repeat (length)
          @(negedge hclk);
        hresetn = 1'b1;
      end
      begin
        repeat (offset)
          @(negedge hclk);
        ahb_timed(kind != 0, address, data, value, address_edge, done_edge);
      end
    join
    fabric_reset_shadow();
    if (hrst_low_edge != low_edge || hrst_high_edge != high_edge)
      fail($sformatf("reset_transfer: hresetn sampled low at edge %0d and high at %0d, planned %0d and %0d",
                     hrst_low_edge, hrst_high_edge, low_edge, high_edge));

    // Expect wait states up to edge H+4, the first at which hreadyout is sampled high again
    expected_done = (low_edge + offset + 1 > high_edge + 4) ? low_edge + offset + 1 : high_edge + 4;
    if (address_edge != low_edge + offset)
      fail($sformatf("reset_transfer: %s planned at edge L+%0d has its address phase at L+%0d", name, offset,
                     address_edge - low_edge));
    else if (done_edge != expected_done)
      fail($sformatf("reset_transfer: %s at edge L+%0d, reset of %0d cycles, completes at L+%0d, expected L+%0d",
                     name, offset, length, done_edge - low_edge, expected_done - low_edge));

    // Check the read, or read the written value back
    if (kind != 0) begin
      ahb_read(address, value);
      if (kind == 1)
        staged_offset[w][31:0] = data;
    end
    if ((value & mask) !== (data & mask))
      fail($sformatf("reset_transfer: %s at edge L+%0d, reset of %0d cycles, reads %h, expected %h (mask %h)",
                     name, offset, length, value, data, mask));
  endtask

  // Register transfers around a fabric reset alone, on a bus with a default slave
  task automatic run_reset_transfer();
    int shortest;
    acks_normal();
    traffic(300, ALL_WINDOWS);
    cycles(100);
    shortest = fabric_reset_edges();
    bus_shared = 1;

    // Every address phase from L+2 to H+4, one fabric reset per transfer
    for (int length = shortest; length <= shortest + 1; length++) begin
      $display("[%0t] reset_transfer: fabric resets of %0d hclk cycles, address phases at L+2 to L+%0d",
               $realtime, length, length + 4);
      for (int offset = 2; offset <= length + 4; offset++)
        for (int kind = 0; kind < 3; kind++)
          transfer_across_reset(length, offset, kind);
    end
    bus_shared = 0;
    ahb_write(REG_IRQ_ENABLE, 32'h0);
    expect_generation(model.generation, "reset_transfer");
    ingress_on = 0;
  endtask

  // Fill window w with 128 writes from an empty start and give its first sequence
  task automatic fill_window(input int w, output bit [15:0] first);
    settle_window(w);
    cycles(10);
    ack_pause[0][w] = 1;
    ack_pause[1][w] = 1;
    primary_rx[w].delete();
    first = model.next_seq[w];
    burst_writes(w, WINDOW_SLOTS);
    wait_received(w, WINDOW_SLOTS, "fill_window");
  endtask

  // Fail window w over, confirm each replayed line as it arrives, check the count and return
  task automatic replay_and_return(input int w, input int expected, input string context_text);
    int polls;
    longint replayed_before;
    replayed_before = replayed_count[w];
    fail_window(w);
    if (model.replay_list[w].size() != expected)
      fail($sformatf("%s: snapshot of %0d writes, expected %0d", context_text, model.replay_list[w].size(),
                     expected));
    ack_pause[1][w] = 0;
    polls = 0;
    while (model.replay_list[w].size() != 0 && polls < 4 * expected + 500) begin
      cycles(1);
      polls++;
    end
    cycles(40);
    if (replayed_count[w] - replayed_before != expected)
      fail($sformatf("%s: %0d lines of window %0d replayed, expected %0d", context_text,
                     replayed_count[w] - replayed_before, w, expected));
    return_window(w);
    ack_pause[0][w] = 0;
  endtask

  // A duplicate confirm of the oldest write races the release and reuse of its slot
  task automatic duplicate_after_release(input int w, input int offset);
    bit [15:0] first;
    bit [63:0] value;
    longint edge0;
    fill_window(w, first);

    // The next write waits at the issue stage for the slot of the oldest
    burst_writes(w, 1);
    cycles(10);
    if (primary_rx[w].size() != WINDOW_SLOTS)
      fail($sformatf("duplicate_confirm: window %0d sent %0d lines while full", w, primary_rx[w].size()));

    // Confirm the oldest twice. At offset 0 the duplicate comes on the other stream.
    $display("[%0t] window %0d: sequence %0d confirmed, duplicate %0d edges later, %0d waiting", $realtime, w,
             first, offset, first + 16'(WINDOW_SLOTS));
    value = ack_word(w, first, 8'h01, 0);
    edge0 = cycle + 4;
    schedule_ack(edge0, 0, value);
    schedule_ack(edge0 + offset, (offset == 0) ? 1 : 0, value);
    while (cycle < edge0 + offset + 40)
      cycles(1);
    if (primary_rx[w].size() != WINDOW_SLOTS + 1 || primary_rx[w][WINDOW_SLOTS].seq != first + 16'(WINDOW_SLOTS))
      fail($sformatf("duplicate_confirm: sequence %0d never left after %0d was confirmed",
                     first + 16'(WINDOW_SLOTS), first));

    // The new write stays open, so the failover sends all 128
    replay_and_return(w, WINDOW_SLOTS, $sformatf("duplicate_confirm offset %0d", offset));
  endtask

  task automatic run_duplicate_confirm();
    acks_normal();
    flush_rate[0] = 0;
    flush_rate[1] = 0;
    for (int offset = 0; offset <= 9 && total_errors() == 0; offset++)
      duplicate_after_release(0, offset);
  endtask

  // A confirm whose bitmap also names released sequences, whose slots hold later writes
  task automatic overlap_confirm(input int w, input int start, input bit [7:0] bitmap, input int confirmed,
                                 input int dropped, input string text);
    bit [15:0] base;
    bit [31:0] dropped_before;
    bit [31:0] dropped_after;
    settle_window(w);
    cycles(10);
    ack_pause[0][w] = 1;
    ack_pause[1][w] = 1;
    primary_rx[w].delete();
    base = model.next_seq[w];

    // Release five writes, then fill the window so that the last five reuse their slots
    burst_writes(w, 5);
    wait_received(w, 5, "coalesced_confirm");
    schedule_ack(cycle + 3, 0, ack_word(w, base, 8'h1F, 0));
    cycles(20);
    primary_rx[w].delete();
    burst_writes(w, WINDOW_SLOTS);
    wait_received(w, WINDOW_SLOTS, "coalesced_confirm");

    $display("[%0t] window %0d: %0d to %0d open, confirm from %0d with bitmap %b (%s)", $realtime, w,
             base + 16'd5, base + 16'd132, base + 16'(start), bitmap, text);
    settled_read(REG_ACKS_DROPPED, dropped_before);
    schedule_ack(cycle + 3, 0, ack_word(w, base + 16'(start), bitmap, 0));
    settled_read(REG_ACKS_DROPPED, dropped_after);
    if (dropped_after - dropped_before != 32'(dropped))
      fail($sformatf("coalesced_confirm (%s): ACKS_DROPPED rose by %0d, expected %0d", text,
                     dropped_after - dropped_before, dropped));
    if (model.open_list[w].size() != WINDOW_SLOTS - confirmed)
      fail($sformatf("coalesced_confirm (%s): the model confirms %0d writes, expected %0d", text,
                     WINDOW_SLOTS - model.open_list[w].size(), confirmed));
    replay_and_return(w, WINDOW_SLOTS - confirmed, {"coalesced_confirm, ", text});
  endtask

  task automatic run_coalesced_confirm();
    int w;
    acks_normal();
    flush_rate[0] = 0;
    flush_rate[1] = 0;
    w = $urandom_range(WINDOWS - 1);
    overlap_confirm(w, 0, 8'hFF, 3, 0, "three open, five released");
    overlap_confirm(w, 4, 8'hFF, 7, 0, "seven open, one released");
    overlap_confirm(w, 0, 8'h1F, 0, 1, "five released only");
    overlap_confirm((w + 1) % WINDOWS, 2, 8'hA5, 2, 0, "scattered bits");
  endtask

  // Flushes at the next sequence, at the oldest and below it
  task automatic run_flush_boundary();
    int w;
    bit [15:0] base;
    bit [31:0] dropped;
    bit [31:0] value;
    acks_normal();
    flush_rate[0] = 0;
    flush_rate[1] = 0;
    for (int round = 0; round < 2; round++) begin
      w = (round + $urandom_range(WINDOWS - 1)) % WINDOWS;
      settle_window(w);
      cycles(10);
      ack_pause[0][w] = 1;
      ack_pause[1][w] = 1;
      primary_rx[w].delete();
      base = model.next_seq[w];
      burst_writes(w, 4);
      wait_received(w, 4, "flush_boundary");
      settled_read(REG_ACKS_DROPPED, dropped);

      // A flush to the next sequence covers all four
      $display("[%0t] window %0d: %0d to %0d open, flush to %0d", $realtime, w, base, base + 16'd3, base + 16'd4);
      schedule_ack(cycle + 3, 0, ack_word(w, base + 16'd4, 8'h00, 1));
      settled_read(REG_ACKS_DROPPED, value);
      if (value != dropped)
        fail($sformatf("flush_boundary: a flush to the next sequence was dropped (ACKS_DROPPED %0d, was %0d)",
                       value, dropped));
      if (model.open_list[w].size() != 0)
        fail("flush_boundary: the model keeps writes open after the flush");

      // The next write is not covered by that flush
      primary_rx[w].delete();
      burst_writes(w, 1);
      wait_received(w, 1, "flush_boundary");

      // A flush to the oldest changes nothing and is not dropped
      schedule_ack(cycle + 3, 0, ack_word(w, base + 16'd4, 8'h00, 1));
      settled_read(REG_ACKS_DROPPED, value);
      if (value != dropped)
        fail($sformatf("flush_boundary: a flush to the oldest sequence was dropped (ACKS_DROPPED %0d, was %0d)",
                       value, dropped));

      // Below the oldest and beyond the next, a flush is dropped and counted
      schedule_ack(cycle + 3, 0, ack_word(w, base + 16'd3, 8'h00, 1));
      settled_read(REG_ACKS_DROPPED, value);
      if (value != dropped + 32'd1)
        fail($sformatf("flush_boundary: ACKS_DROPPED %0d after a flush below the oldest, expected %0d", value,
                       dropped + 32'd1));
      schedule_ack(cycle + 3, 0, ack_word(w, base + 16'd6, 8'h00, 1));
      settled_read(REG_ACKS_DROPPED, value);
      if (value != dropped + 32'd2)
        fail($sformatf("flush_boundary: ACKS_DROPPED %0d after a flush beyond the next, expected %0d", value,
                       dropped + 32'd2));
      replay_and_return(w, 1, "flush_boundary");
    end
  endtask

  // Wait until no write of any window is open
  task automatic wait_nothing_open(input string context_text);
    int polls;
    polls = 0;
    while (model.open_total() != 0 && polls < 5000) begin
      cycles(1);
      polls++;
    end
    if (model.open_total() != 0)
      fail($sformatf("%s: %0d writes stay open", context_text, model.open_total()));
  endtask

  // Cycles from a confirm of window 1's oldest to the issue of its waiting write, with window 0 releasing
  // a run of lines in the same bank at the same time when contend is set
  task automatic release_latency(input bit contend, output int latency);
    bit [15:0] first_a;
    bit [15:0] first_b;
    longint edge0;
    int polls;
    for (int w = 0; w < 3; w++)
      settle_window(w);
    wait_nothing_open("bank_collision");
    cycles(40);
    for (int w = 0; w < 3; w++)
      ack_pause[0][w] = 1;
    ack_pause[1][0] = 1;
    for (int w = 0; w < 3; w++)
      primary_rx[w].delete();
    first_a = model.next_seq[0];
    first_b = model.next_seq[1];

    // Alternate windows 0 and 2 from equal free counts, so that window 0 holds 32 lines of bank 0
    for (int i = 0; i < 32; i++) begin
      offer_writes(0, 1);
      offer_writes(2, 1);
    end
    offer_writes(1, WINDOW_SLOTS);
    burst_writes(1, 1);
    wait_received(0, 32, "bank_collision");
    wait_received(2, 32, "bank_collision");
    wait_received(1, WINDOW_SLOTS, "bank_collision");
    fail_window(0);
    polls = 0;
    while (model.replay_list[0].size() != 0 && polls < 1000) begin
      cycles(1);
      polls++;
    end
    cycles(20);

    // Release window 0's run through aa while window 1's oldest becomes releasable
    edge0 = cycle + 4;
    if (contend)
      for (int k = 0; k < 4; k++)
        schedule_ack(edge0 + k, 1, ack_word(0, first_a + 16'(8 * k), 8'hFF, 0));
    schedule_ack(edge0 + 4, 0, ack_word(1, first_b, 8'h01, 0));
    polls = 0;
    while (primary_rx[1].size() != WINDOW_SLOTS + 1 && polls < 300) begin
      cycles(1);
      polls++;
    end
    latency = int'(cycle - edge0 - 4);
    for (int w = 0; w < 3; w++)
      ack_pause[0][w] = 0;
    return_window(0);
  endtask

  // Reclaim offers of two windows meet in one bank
  task automatic run_bank_collision();
    string orders[4] = '{"aabb", "abab", "abba", "baab"};
    int a;
    int b;
    acks_normal();
    flush_rate[0] = 0;
    flush_rate[1] = 0;
    for (int round = 0; round < 4 && total_errors() == 0; round++) begin
      bit [15:0] first_a;
      bit [15:0] first_b;
      int polls;
      longint edge0;
      // The third pair wraps, so that b lies below a
      a = (round == 2) ? WINDOWS - 1 : round % WINDOWS;
      b = (a + 1) % WINDOWS;

      // Start with every line free, so that the banks alternate in the order of issue
      settle_window(a);
      settle_window(b);
      wait_nothing_open("bank_collision");
      cycles(40);
      ack_pause[0][a] = 1;
      ack_pause[0][b] = 1;
      ack_pause[1][b] = 1;
      primary_rx[a].delete();
      primary_rx[b].delete();
      first_a = model.next_seq[a];
      first_b = model.next_seq[b];
      for (int i = 0; i < 64; i++)
        offer_writes((orders[round][i % 4] == "a") ? a : b, 1);
      wait_received(a, 32, "bank_collision");
      wait_received(b, 32, "bank_collision");

      // Window b sends its lines again on the alternate path before any is confirmed
      fail_window(b);
      polls = 0;
      while (model.replay_list[b].size() != 0 && polls < 1000) begin
        cycles(1);
        polls++;
      end

      // Confirm both windows at the same edges, a through pa and b through aa
      $display("[%0t] windows %0d and %0d issued as %s, confirmed together", $realtime, a, b, orders[round]);
      edge0 = cycle + 4;
      for (int k = 0; k < 4; k++) begin
        schedule_ack(edge0 + k, 0, ack_word(a, first_a + 16'(8 * k), 8'hFF, 0));
        schedule_ack(edge0 + k, 1, ack_word(b, first_b + 16'(8 * k), 8'hFF, 0));
      end
      while (cycle < edge0 + 40)
        cycles(1);
      if (model.open_list[a].size() != 0 || model.open_list[b].size() != 0)
        fail("bank_collision: writes left open after the confirms");

      // Both must take more than a window of further writes
      ack_pause[0][a] = 0;
      ack_pause[0][b] = 0;
      ack_pause[1][b] = 0;
      burst_writes(a, WINDOW_SLOTS + 40);
      burst_writes(b, WINDOW_SLOTS + 40);
      return_window(b);
    end

    // Round-robin per bank: window 1 waits behind at most one grant to each other window. Only windows 0
    // to 2 hold lines here, so the bound does not grow with the window count.
    if (total_errors() == 0) begin
      int alone;
      int shared;
      release_latency(0, alone);
      release_latency(1, shared);
      $display("[%0t] window 1 issues %0d cycles after its confirm alone, %0d beside a run of window 0",
               $realtime, alone, shared);
      if (shared > alone + 3)
        fail($sformatf("bank_collision: window 1 waits %0d cycles for its release beside window 0, %0d alone",
                       shared, alone));
    end

    // Fill every window at once to its share of the capacity. At three windows that is 128 each and about
    // 192 lines in each bank, at eight it is 64 each and every line of both banks.
    for (int w = 0; w < WINDOWS; w++)
      settle_window(w);
    wait_nothing_open("bank_collision");
    cycles(40);
    $display("[%0t] every window filled at once with %0d writes", $realtime, CAPACITY / WINDOWS);
    for (int w = 0; w < WINDOWS; w++) begin
      ack_pause[0][w] = 1;
      burst_writes(w, CAPACITY / WINDOWS);
    end
    for (int w = 0; w < WINDOWS; w++)
      ack_pause[0][w] = 0;
  endtask

  // Wait until the write on offer has been taken
  task automatic wait_ingress_idle(input string context_text);
    int polls;
    polls = 0;
    while ((offer_budget > 0 || in_valid === 1'b1) && polls < 2000) begin
      cycles(1);
      polls++;
    end
    if (polls >= 2000)
      fail($sformatf("%s: a write on offer was never taken", context_text));
  endtask

  // Offer one bad-window write, to window w or to a random one
  task automatic bad_write_now(input int w = -1);
    bit [15:0] previous_enable;
    previous_enable = window_enable;
    window_enable = '0;
    bad_rate = 1000;
    bad_window = w;
    wait_ingress_idle("bad write");
    @(negedge clk);
    next_write();
    bad_rate = 0;
    bad_window = -1;
    window_enable = previous_enable;
    wait_ingress_idle("bad write");
  endtask

  task automatic expect_irq(input int kind, input string text);
    bit [31:0] value;
    hcycles(30);
    ahb_read(REG_IRQ_STATUS, value);
    if (!value[kind])
      fail($sformatf("irq_merge: IRQ_STATUS %h after %s", value, text));
    hcycles(2);
    if (irq !== 1'b1)
      fail($sformatf("irq_merge: irq is %b after %s", irq, text));
    ahb_write(REG_IRQ_STATUS, 32'h1 << kind);
    hcycles(3);
    ahb_expect(REG_IRQ_STATUS, 32'h0, 32'hF, {"IRQ_STATUS cleared after ", text});
    if (irq !== 1'b0)
      fail($sformatf("irq_merge: irq stays high after clearing %s", text));
  endtask

  task automatic run_irq_merge();
    bit [31:0] value;
    bit [31:0] path;
    longint edge0;
    int polls;
    acks_normal();
    ahb_write(REG_IRQ_ENABLE, 32'hF);
    ahb_write(REG_IRQ_STATUS, 32'hF);
    hcycles(4);
    ahb_expect(REG_IRQ_STATUS, 32'h0, 32'hF, "IRQ_STATUS at the start");

    // Two bad writes in adjacent cycles
    bad_rate = 1000;
    window_enable = '0;
    offer_budget = 2;
    ingress_rate = 1000;
    ingress_on = 1;
    wait_ingress_idle("irq_merge");
    ingress_on = 0;
    offer_budget = -1;
    bad_rate = 0;
    if (accept_edge != previous_accept_edge + 1)
      fail($sformatf("irq_merge: bad writes taken at edges %0d and %0d", previous_accept_edge, accept_edge));
    expect_irq(IRQ_BAD_WRITE, "two bad writes in adjacent cycles");

    // Dropped acknowledgments in adjacent cycles, two of them at one edge
    edge0 = cycle + 4;
    schedule_ack(edge0, 0, {24'h0, 8'h0, 4'hC, 28'h0});
    schedule_ack(edge0 + 1, 0, {24'h0, 8'h0, 4'hD, 28'h0});
    schedule_ack(edge0 + 1, 1, {24'h0, 8'h0, 4'hE, 28'h0});
    expect_irq(IRQ_ACK_DROP, "three dropped acknowledgments in two adjacent cycles");

    // Failovers of two windows in adjacent cycles, then both return at one edge
    edge0 = cycle + 4;
    while (cycle < edge0 - 1)
      cycles(1);
    link_ctl[0] = 1'b0;
    cycles(1);
    link_ctl[1] = 1'b0;
    cycles(2);
    if (failover_edge[1] != failover_edge[0] + 1)
      fail($sformatf("irq_merge: failovers at edges %0d and %0d", failover_edge[0], failover_edge[1]));
    expect_irq(IRQ_FAILOVER, "two failovers in adjacent cycles");
    wait_nothing_open("irq_merge");
    link_ctl[0] = 1'b1;
    link_ctl[1] = 1'b1;
    cycles(4);
    ahb_write(REG_RETURN, 32'h3);
    polls = 0;
    do begin
      ahb_read(REG_PATH, path);
      polls++;
    end while (path[1:0] != 2'b00 && polls < 200);
    if (path[1:0] != 2'b00)
      fail("irq_merge: windows 0 and 1 never returned");
    model.returned(0);
    model.returned(1);
    alternate_rx[0].delete();
    alternate_rx[1].delete();
    expect_irq(IRQ_RETURNED, "two returns at one edge");

    // Clear the bit while a second bad write is on its way to the fabric
    for (int step = 0; step < 10; step++) begin
      realtime clear_edge;
      bit must_set;
      bad_write_now();
      polls = 0;
      do begin
        ahb_read(REG_IRQ_STATUS, value);
        polls++;
      end while (!value[IRQ_BAD_WRITE] && polls < 50);
      if (!value[IRQ_BAD_WRITE])
        fail("irq_merge: a bad write never set IRQ_STATUS");
      @(negedge hclk);
      fork
        ahb_write(REG_IRQ_STATUS, 32'h1 << IRQ_BAD_WRITE, 1);
        begin
          repeat (2)
            @(posedge hclk);
          clear_edge = $realtime;
        end
        begin
          repeat (step)
            @(negedge clk);
          bad_write_now();
        end
      join

      // Expect the bit set again when the write was taken later than one hclk period before the clearing
      // edge. Its event needs at least two hclk edges to cross, so it cannot have been cleared.
      must_set = (accept_time > clear_edge - HCLK_PERIOD);
      hcycles(40);
      ahb_read(REG_IRQ_STATUS, value);
      $display("[%0t] bad write taken %0.3f ns after the clearing edge: IRQ_STATUS.BAD_WRITE %b", $realtime,
               accept_time - clear_edge, value[IRQ_BAD_WRITE]);
      if (must_set && !value[IRQ_BAD_WRITE])
        fail($sformatf("irq_merge: bad write %0.3f ns after the clearing edge is lost",
                       accept_time - clear_edge));
      if (must_set && irq !== 1'b1)
        fail("irq_merge: irq low after a bad write that followed the clear");
      ahb_write(REG_IRQ_STATUS, 32'hF);
      hcycles(4);
    end
    ahb_write(REG_IRQ_ENABLE, 32'h0);
  endtask

  // STATUS.CFG_BUSY read right behind COMMIT and RETURN writes
  task automatic run_status_busy();
    acks_normal();
    for (int round = 0; round < 4; round++) begin
      int w;
      bit [63:0] value;
      w = $urandom_range(WINDOWS - 1);
      value = {$urandom, $urandom};
      $display("[%0t] status_busy: COMMIT of a new offset for window %0d", $realtime, w);
      write_offset(w, value);
      hcycles(2 + round);
      busy_after_write(REG_COMMIT, 32'h1, "COMMIT");
      for (int i = 0; i < 16; i++)
        committed_offset[i] = staged_offset[i];

      // The core holds the set once CFG_BUSY reads 0
      model.set_offset(w, value);
      probe_translation(w, 4, "status_busy");
      return_window(w, 1);
    end
  endtask

  // Acknowledgments from before a core reset
  task automatic stale_generation_acks(input int w, input received_t held[$], input string text);
    bit [31:0] dropped_before;
    bit [31:0] dropped_after;
    int count;
    int sent;
    longint edge0;
    count = primary_rx[w].size();
    if (count == 0 || primary_rx[w][0].seq != 16'd0)
      fail($sformatf("generation: window %0d does not number its new writes from 0", w));
    if (primary_rx[w][0].generation == held[0].generation)
      fail($sformatf("generation: lines before and after the %s both carry generation %0d", text,
                     held[0].generation));
    settled_read(REG_ACKS_DROPPED, dropped_before);
    edge0 = cycle + 4;
    sent = 0;
    for (int s = 20; s < held.size(); s += 8) begin
      bit [63:0] value;
      value = '0;
      value[15:0] = held[s].seq;
      value[23:16] = 8'hFF;
      value[31:28] = 4'(w);
      value[39:32] = held[s].epoch;
      value[43:40] = held[s].generation;
      schedule_ack(edge0 + sent, 0, value);
      sent++;
    end
    begin
      bit [63:0] value;
      value = '0;
      value[15:0] = 16'(held.size());
      value[24] = 1'b1;
      value[31:28] = 4'(w);
      value[39:32] = held[0].epoch;
      value[43:40] = held[0].generation;
      schedule_ack(edge0 + sent, 0, value);
      sent++;
    end
    $display("[%0t] window %0d: %0d acknowledgments of generation %0d after the %s", $realtime, w, sent,
             held[0].generation, text);
    settled_read(REG_ACKS_DROPPED, dropped_after);
    if (dropped_after - dropped_before != 32'(sent))
      fail($sformatf("generation: %0d of %0d old acknowledgments dropped after the %s",
                     dropped_after - dropped_before, sent, text));
    replay_and_return(w, count, {"generation, ", text});
  endtask

  // Fabric reset with a COMMIT commit_wait hclk cycles after hresetn rises, or held in its first cycle at 0,
  // and a core reset that starts delay clk cycles after hresetn rises. A core reset that starts before the
  // status copy is back finds the count lost, so the core starts again at generation 1 as after power-up.
  // One that starts later gets the next generation. The COMMIT reaches a core that has not been in reset
  // since the fabric reset, so it advances nothing.
  task automatic core_reset_after_fabric_reset(input int commit_wait, input int delay, ref int restarted,
                                               ref int advanced);
    bit [3:0] previous;
    bit [3:0] value;
    bit [31:0] status;
    int w;

    // Start from a generation other than 1, so that a count advanced by the COMMIT would show
    if (model.generation == 4'd1) begin
      pulse_core_reset();
      wait_core_ready("generation: core reset before the sweep step");
      for (int i = 0; i < WINDOWS; i++)
        model.set_offset(i, committed_offset[i]);
      expect_generation(4'd2, "core reset before the sweep step");
    end
    previous = model.generation;
    fork
      begin
        pulse_fabric_reset();
        if (commit_wait == 0)
          ahb_write(REG_COMMIT, 32'h1, 1);
        else begin
          repeat (commit_wait)
            @(posedge hclk);
          ahb_write(REG_COMMIT, 32'h1);
        end
      end
      begin
        @(posedge hresetn);
        repeat (delay)
          @(negedge clk);
        pulse_core_reset();
      end
    join
    fabric_reset_shadow();
    for (int i = 0; i < WINDOWS; i++)
      model.set_offset(i, '0);
    wait_core_ready("generation: core reset after a fabric reset");
    wait_fabric_ready();

    // Read the generation and send lines that carry it, confirmed as they arrive
    poll_core_ready(status);
    value = status[7:4];
    if (!status[2])
      fail($sformatf("generation: CORE_READY never reads 1 after the core reset at step %0d.%0d of the sweep",
                     commit_wait, delay));
    else if (value == 4'd1)
      restarted++;
    else if (value == previous + 4'd1)
      advanced++;
    else
      fail($sformatf("generation: STATUS.GENERATION reads %0d after the core reset at step %0d.%0d, %s %0d",
                     value, commit_wait, delay, "expected 1 or", previous + 4'd1));
    model.status_generation(value, "core reset after a fabric reset");
    $display("[%0t] COMMIT %0d hclk and core reset %0d clk cycles after hresetn rises: generation %0d, was %0d",
             $realtime, commit_wait, delay, value, previous);
    w = delay % WINDOWS;
    burst_writes(w, 4);
    settle_window(w);
  endtask

  task automatic run_generation();
    received_t held[$];
    bit [3:0] generation_before;
    acks_normal();
    flush_rate[0] = 0;
    flush_rate[1] = 0;
    expect_generation(4'd1, "power-up");

    // Window 0 sends 0 to 99 with its acknowledgments held back
    ack_pause[0][0] = 1;
    ack_pause[1][0] = 1;
    burst_writes(0, 100);
    wait_received(0, 100, "generation");
    held = primary_rx[0];

    // Core reset alone, then new writes numbered from 0 and the old acknowledgments
    $display("[%0t] core reset alone with 100 writes of window 0 unacknowledged", $realtime);
    generation_before = model.generation;
    pulse_core_reset();
    wait_core_ready("generation: core reset");
    for (int i = 0; i < WINDOWS; i++)
      model.set_offset(i, committed_offset[i]);
    expect_generation(generation_before + 4'd1, "core reset alone");
    ack_pause[0][0] = 1;
    ack_pause[1][0] = 1;
    burst_writes(0, 100);
    wait_received(0, 100, "generation");
    stale_generation_acks(0, held, "core reset");

    // Fabric reset alone, then a core reset once CORE_READY reads 1
    ack_pause[0][1] = 1;
    ack_pause[1][1] = 1;
    burst_writes(1, 60);
    wait_received(1, 60, "generation");
    held = primary_rx[1];
    generation_before = model.generation;
    $display("[%0t] fabric reset alone, then a core reset", $realtime);
    pulse_fabric_reset();
    fabric_reset_shadow();
    wait_fabric_ready();
    expect_generation(generation_before, "fabric reset alone");
    pulse_core_reset();
    wait_core_ready("generation: core reset after a fabric reset");
    for (int i = 0; i < WINDOWS; i++)
      model.set_offset(i, committed_offset[i]);
    expect_generation(generation_before + 4'd1, "core reset after a fabric reset");
    ack_pause[0][1] = 1;
    ack_pause[1][1] = 1;
    burst_writes(1, 60);
    wait_received(1, 60, "generation");
    stale_generation_acks(1, held, "fabric reset and core reset");

    // Core resets swept over the return of the status copy after a fabric reset
    // The COMMIT is held in the first cycle, or taken five cycles later, which launches its delivery an odd
    // number of hclk cycles later. The sweep runs four times, because the phase of clk to hclk differs from
    // one round to the next and the synchronizers move the boundary by a cycle with it.
    begin
      int restarted;
      int advanced;
      restarted = 0;
      advanced = 0;
      for (int round = 0; round < 4; round++)
        for (int commit_wait = 0; commit_wait <= 5; commit_wait += 5)
          for (int delay = 9; delay < 18; delay++)
            core_reset_after_fabric_reset(commit_wait, delay, restarted, advanced);
      $display("[%0t] generation: %0d core resets found the count lost, %0d advanced it", $realtime, restarted,
               advanced);
      if (restarted == 0 || advanced == 0)
        fail("generation: the sweep no longer spans the return of the status copy after a fabric reset");
    end
  endtask

  // Single-bit and double-bit errors in stored lines
  function automatic bit [63:0] error_lane(input int first_bit, input int second_bit);
    bit [63:0] lane;
    lane = {ERROR_MARK, 24'($urandom)};
    lane[5:0] = 6'(first_bit);
    lane[16] = (second_bit >= 0);
    if (second_bit >= 0)
      lane[13:8] = 6'(second_bit);
    return lane;
  endfunction

  function automatic bit [511:0] random_line();
    bit [511:0] line;
    for (int i = 0; i < 16; i++)
      line[32 * i +: 32] = $urandom;
    return line;
  endfunction

  // Fail window w over and let the reader send its snapshot, leaving the window on its alternate path
  task automatic replay_snapshot(input int w, input int expected);
    int polls;
    longint replayed_before;
    replayed_before = replayed_count[w];
    fail_window(w);
    ack_pause[1][w] = 0;
    polls = 0;
    while (model.replay_list[w].size() != 0 && polls < 4 * expected + 500) begin
      cycles(1);
      polls++;
    end
    cycles(40);
    if (replayed_count[w] - replayed_before != expected)
      fail($sformatf("ecc_inject: %0d lines of window %0d replayed, expected %0d",
                     replayed_count[w] - replayed_before, w, expected));
  endtask

  task automatic run_ecc_inject();
    int w;
    int polls;
    int lines;
    longint corrected_before;
    bit [31:0] value;
    bit [511:0] line;
    bit [511:0] batch[$];
    acks_normal();
    w = $urandom_range(WINDOWS - 1);
    settle_window(w);
    cycles(10);
    ack_pause[0][w] = 1;
    ack_pause[1][w] = 1;

    // Every bit position in every lane once, then double errors in one lane and clean lines
    for (int i = 0; i < 64; i++) begin
      line = random_line();
      for (int lane = 0; lane < 8; lane++)
        line[64 * lane +: 64] = error_lane((i + 8 * lane) % 64, -1);
      batch.push_back(line);
    end
    for (int i = 0; i < 16; i++) begin
      int first_bit;
      line = random_line();
      first_bit = $urandom_range(63);
      line[64 * (i % 8) +: 64] = error_lane(first_bit, (first_bit + 1 + $urandom_range(62)) % 64);
      batch.push_back(line);
      batch.push_back(random_line());
    end
    for (int i = batch.size() - 1; i > 0; i--) begin
      int j;
      j = $urandom_range(i);
      line = batch[i];
      batch[i] = batch[j];
      batch[j] = line;
    end
    lines = batch.size();
    line_queue = batch;
    $display("[%0t] window %0d: %0d lines with stored errors", $realtime, w, lines);
    burst_writes(w, lines);
    wait_received(w, lines, "ecc_inject");
    corrected_before = model.ecc_corrected;
    replay_snapshot(w, lines);

    // Errors in lines written while the window is on its alternate path
    batch.delete();
    for (int i = 0; i < 24; i++) begin
      int first_bit;
      line = random_line();
      first_bit = $urandom_range(63);
      line[64 * $urandom_range(7) +: 64] = error_lane(first_bit, (i % 4 == 0) ?
                                                      (first_bit + 1 + $urandom_range(62)) % 64 : -1);
      batch.push_back(line);
    end
    line_queue = batch;
    burst_writes(w, batch.size());
    polls = 0;
    while (model.replay_list[w].size() != 0 && polls < 2000) begin
      cycles(1);
      polls++;
    end
    cycles(40);
    settled_read(REG_ECC_CORRECTED, value);
    $display("[%0t] ECC_CORRECTED %0d, %0d lines poisoned", $realtime, value, model.lines_poisoned);
    if (value != 32'(model.ecc_corrected) || model.ecc_corrected < corrected_before + 512)
      fail($sformatf("ecc_inject: ECC_CORRECTED reads %0d, expected %0d", value, model.ecc_corrected));
    if (model.lines_poisoned < 16)
      fail($sformatf("ecc_inject: %0d poisoned lines seen, expected at least 16", model.lines_poisoned));
    return_window(w);
    ack_pause[0][w] = 0;
  endtask

  // ECC_CORRECTED past bit 22, with every window on its alternate path and one error in every lane
  localparam longint ECC_COUNT_TARGET = 64'h40_0000 + 64'd1024;

  task automatic run_ecc_count();
    longint start_cycle;
    longint start_replayed;
    longint next_report;
    longint rate;
    bit [31:0] value;
    acks_normal();
    flush_rate[0] = 0;
    flush_rate[1] = 0;
    link_ctl = '0;
    cycles(4);
    rotate_windows = 1;
    error_every_lane = 1;
    start_cycle = cycle;
    start_replayed = model.lines_replayed;
    next_report = 64'h8_0000;
    $display("[%0t] every window on its alternate path, %0d lanes to correct", $realtime, ECC_COUNT_TARGET);
    traffic(1000, ALL_WINDOWS);
    while (model.ecc_corrected < ECC_COUNT_TARGET && total_errors() == 0 &&
           cycle - start_cycle < ECC_COUNT_TARGET / 4) begin
      cycles(1000);
      rate = (model.lines_replayed - start_replayed) * 1000 / (cycle - start_cycle);
      if (model.ecc_corrected >= next_report) begin
        $display("[%0t] %0d lanes corrected, %0d lines per kcycle on the alternate egress", $realtime,
                 model.ecc_corrected, rate);
        next_report += 64'h8_0000;
      end
    end
    ingress_on = 0;
    if (model.ecc_corrected < ECC_COUNT_TARGET)
      fail($sformatf("ecc_count: %0d lanes corrected in %0d cycles", model.ecc_corrected, cycle - start_cycle));
    else if (rate < 950)
      fail($sformatf("ecc_count: %0d windows on their alternate paths send %0d lines per kcycle", WINDOWS,
                     rate));
    error_every_lane = 0;
    rotate_windows = 0;
    for (int w = 0; w < WINDOWS; w++)
      return_window(w);
    settled_read(REG_ECC_CORRECTED, value);
    $display("[%0t] ECC_CORRECTED %0d", $realtime, value);
    if (value != 32'(model.ecc_corrected) || !value[22])
      fail($sformatf("ecc_count: ECC_CORRECTED reads %h, expected %h", value, 32'(model.ecc_corrected)));
  endtask

  // Start the next test of the list from both resets
  task automatic restart();
    ingress_on = 0;
    offer_budget = -1;
    window_enable = '0;
    window_hold = '0;
    bad_rate = 0;
    line_queue.delete();
    rotate_windows = 0;
    error_every_lane = 0;
    pe_ready_rate = 1000;
    ae_ready_rate = 1000;
    link_ctl = '1;
    ack_auto[0] = 0;
    ack_auto[1] = 0;
    ack_pause[0] = '0;
    ack_pause[1] = '0;
    junk_acks = 0;
    measure_fill = 0;
    scheduled_cycle.delete();
    scheduled_stream.delete();
    scheduled_value.delete();
    cycles(4);
    fork
      pulse_core_reset();
      pulse_fabric_reset();
    join
    fabric_reset_shadow();
    for (int i = 0; i < WINDOWS; i++)
      model.set_offset(i, '0);
    wait_core_ready("restart");
    wait_fabric_ready();
    cycles(8);
    configure_random();
  endtask

  // Watchdog
  initial begin
    real limit_ns;
    string test_text;
    string tests[$];
    if ($value$plusargs("limit_ns=%f", limit_ns) == 0) begin
      limit_ns = 400000.0;
      if ($value$plusargs("test=%s", test_text) != 0)
        split_list(test_text, tests);
      foreach (tests[i])
        if (tests[i] == "ecc_count")
          limit_ns += 700000.0;
    end
    #(limit_ns);
    $display("BENCH FAIL watchdog expired at %0t in test %s", $realtime, test_name);
    $finish;
  end

  // Split a comma-separated plusarg value
  function automatic void split_list(input string text, ref string items[$]);
    int start;
    start = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == ",") begin
        items.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  // Main sequence
  // Each test of the list runs with its own seed, and every test after the first starts from both resets.
  initial begin
    string test_text;
    string seed_text;
    string tests[$];
    string seeds[$];
    int test_errors;
    $timeformat(-9, 1, " ns", 12);
    if ($value$plusargs("test=%s", test_text) == 0)
      test_text = "workload";
    if ($value$plusargs("seed=%s", seed_text) == 0)
      seed_text = "1";
    split_list(test_text, tests);
    split_list(seed_text, seeds);
    test_name = tests[0];
    seed = seeds[0].atoi();
    void'($urandom(seed));
    model = new(WINDOWS);
    for (int w = 0; w < 16; w++) begin
      staged_offset[w] = '0;
      committed_offset[w] = '0;
      failover_edge[w] = 0;
      failover_timing[w] = 0;
    end

    dma_bench_pkg::engine_idle = 1'b0;
    dma_bench_pkg::lines_tracked = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 16'h0;
    in_valid = 1'b0;
    in_header = '0;
    in_data = '0;
    pe_ready = 1'b1;
    ae_ready = 1'b1;
    pa_valid = 1'b0;
    pa_ack = '0;
    aa_valid = 1'b0;
    aa_ack = '0;
    link_up = '1;
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'b010;
    hburst = 3'b000;
    hprot = 4'b0011;
    hmastlock = 1'b0;
    hwdata = '0;

    if (seeds.size() != tests.size())
      fail($sformatf("%0d tests and %0d seeds given", tests.size(), seeds.size()));
    for (int index = 0; index < tests.size() && index < seeds.size(); index++) begin
      bit known;
      test_name = tests[index];
      seed = seeds[index].atoi();
      test_errors = total_errors();
      $display("[%0t] test %s, seed %0d, clk period %0.3f ns", $realtime, test_name, seed, clk_period);
      if (index == 0) begin
        power_up(test_name.substr(0, 4) == "reset");
        $display("[%0t] out of reset", $realtime);
        configure_random();
        ahb_expect(REG_ID, {24'h0, 8'(WINDOWS)}, 32'hFF, "ID window count of the design");
      end else begin
        void'($urandom(seed));
        restart();
      end
      $display("[%0t] configured", $realtime);

      known = 1;
      case (test_name)
        "workload": run_workload();
        "idle": run_idle();
        "failover": run_failover();
        "failover_all": run_failover_all();
        "ack_race": run_ack_race();
        "watermark_wrap": run_watermark_wrap();
        "return_relink": run_return_relink();
        "dense_reclaim": run_dense_reclaim();
        "failover_load": run_failover_load();
        "registers": run_registers();
        "reset_core": run_reset_core();
        "reset_fabric": run_reset_fabric();
        "reset_both": run_reset_both();
        "duplicate_confirm": run_duplicate_confirm();
        "coalesced_confirm": run_coalesced_confirm();
        "generation": run_generation();
        "bank_collision": run_bank_collision();
        "irq_merge": run_irq_merge();
        "flush_boundary": run_flush_boundary();
        "ecc_inject": run_ecc_inject();
        "ecc_count": run_ecc_count();
        "reset_transfer": run_reset_transfer();
        "status_busy": run_status_busy();
        default: begin
          known = 0;
          fail($sformatf("unknown test %s", test_name));
        end
      endcase

      if (known) begin
        drain(20000);
        check_counters($sformatf("end of %s", test_name));
      end
      $display("[%0t] %0d acknowledgments taken, %0d dropped, %0d unsure; %0d cycles", $realtime,
               ack_results[ACK_TAKEN], ack_results[ACK_DROPPED], ack_results[ACK_UNSURE], cycle);
      test_errors = total_errors() - test_errors;
      $display("TEST %s seed %0d %s", test_name, seed,
               (test_errors == 0) ? "passes" : $sformatf("fails with %0d errors", test_errors));
    end

    if (failover_measured > 0)
      $display("FIGURE failover_cycles %0d", failover_worst);
    if (total_errors() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors, first: %s", total_errors(),
               first_error != "" ? first_error : model.first_error);
    $finish;
  end

endmodule
