// Egress store testbench

`timescale 1ns/1ps

// Window count, from the level's design file as for the RTL
`ifndef DMA_WINDOWS
`define DMA_WINDOWS 3
`endif

module egress_store_tb;

  localparam real CLK_PERIOD = 0.888;
  localparam int WINDOWS = `DMA_WINDOWS;

  // Edges from read_valid to the alternate store: the syndrome and correction stages
  localparam int DECODE_STAGES = 2;

  // Phase targets
  localparam int HELD_OFF_CYCLES = 10;
  localparam int BYPASS_RUN = 100;
  localparam int REFILLS = 20;
  localparam int NEIGHBOURS = 10;
  localparam int SAME_EDGE = 20;

  localparam int DRAIN_LIMIT = 64;
  localparam int ERRORS_SHOWN = 10;
  localparam int BYPASS = 1;
  localparam int STORED = 2;

  typedef struct {
    logic [127:0] header;
    logic [511:0] data;
    logic [511:0] mask;
    int           arrival;
    int           id;
  } line_t;

  typedef struct {
    int cycles;
    int arrived;
    int checked;
    int bypassed;
    int stored;
    int refills;
    int bypass_then_stored;
    int stored_then_bypass;
    int same_edge;
    int held_off;
    int peak;
  } tally_t;

  logic clk;
  logic rst;

  // Primary egress
  logic         push;
  logic [63:0]  push_addr;
  logic [6:0]   push_len;
  logic [3:0]   push_window;
  logic [7:0]   push_epoch;
  logic [15:0]  push_seq;
  logic [19:0]  push_tag;
  logic [511:0] push_data;
  logic [3:0]   primary_generation;
  wire          pe_space;
  wire          pe_valid;
  logic         pe_ready;
  wire  [127:0] pe_header;
  wire  [511:0] pe_data;

  dma_egress_primary u_primary (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .push        (push),
    .push_addr   (push_addr),
    .push_len    (push_len),
    .push_window (push_window),
    .push_epoch  (push_epoch),
    .push_seq    (push_seq),
    .push_tag    (push_tag),
    .push_data   (push_data),
    .generation  (primary_generation),
    .pe_space    (pe_space),
    .pe_valid    (pe_valid),
    .pe_ready    (pe_ready),
    .pe_header   (pe_header),
    .pe_data     (pe_data)
  );

  // Alternate egress
  logic [64*WINDOWS-1:0] offsets;
  logic                  rd_valid;
  logic                  access_valid;
  logic                  sram_valid;
  logic                  read_valid;
  logic [3:0]            read_window;
  logic [7:0]            read_epoch;
  logic [511:0]          clean_data;
  logic [511:0]          data_flip;
  logic [63:0]           check_flip;
  wire  [63:0]           clean_check;
  wire  [511:0]          read_data = clean_data ^ data_flip;
  wire  [63:0]           read_check = clean_check ^ check_flip;
  logic [127:0]          read_descriptor;
  logic [3:0]            alternate_generation;
  wire                   ae_valid;
  logic                  ae_ready;
  wire  [127:0]          ae_header;
  wire  [511:0]          ae_data;
  wire                   ae_room;
  wire                   sent;
  wire  [3:0]            corrected_count;

  dma_egress_alternate #(
    .WINDOWS (WINDOWS)
  ) u_alternate (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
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
    .generation      (alternate_generation),
    .ae_valid        (ae_valid),
    .ae_ready        (ae_ready),
    .ae_header       (ae_header),
    .ae_data         (ae_data),
    .ae_room         (ae_room),
    .sent            (sent),
    .corrected_count (corrected_count)
  );

  // Check bits of the clean line
  genvar lane;
  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : gen_encode
      dma_secded_encode u_encode (
        .data  (clean_data[64 * lane +: 64]),
        .check (clean_check[8 * lane +: 8])
      );
    end
  endgenerate

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  // Random source
  // A local generator is used so that a seed gives the same lines in every simulator.
  bit [63:0] random_state;

  function automatic bit [63:0] random64();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return random_state * 64'h2545_f491_4f6c_dd1d;
  endfunction

  function automatic int pick(int limit);
    return int'(random64() % 64'(limit));
  endfunction

  function automatic logic [511:0] random_line();
    logic [511:0] line;
    for (int i = 0; i < 8; i++)
      line[64 * i +: 64] = random64();
    return line;
  endfunction

  // Egress header by field
  function automatic logic [127:0] egress_header(logic [63:0] addr, logic [6:0] len, logic path, logic [3:0] window,
                                                 logic [7:0] epoch, logic [15:0] seq, logic [19:0] tag,
                                                 logic poison, logic [3:0] generation);
    logic [127:0] header;
    header = '0;
    header[63:0] = addr;
    header[70:64] = len;
    header[71] = path;
    header[75:72] = window;
    header[83:76] = epoch;
    header[99:84] = seq;
    header[119:100] = tag;
    header[120] = poison;
    header[124:121] = generation;
    return header;
  endfunction

  function automatic string describe(logic [127:0] header);
    return $sformatf("addr %h len %0d path %b window %0d epoch %h seq %0d tag %h poison %b generation %0d reserved %b",
                     header[63:0], header[70:64], header[71], header[75:72], header[83:76], header[99:84],
                     header[119:100], header[120], header[124:121], header[127:125]);
  endfunction

  // Scoreboard of the unit under test
  string  unit;
  int     unit_index;
  string  phase_name;
  line_t  expected [$];
  line_t  last_loaded;
  int     cycle;
  int     next_id;
  int     last_kind;
  int     store_level;
  int     quiet;
  logic   last_valid;
  logic   last_ready;
  logic [127:0] last_header;
  logic [511:0] last_data;
  tally_t unit_tally;
  tally_t phase_tally;
  tally_t totals [2];
  int     lanes_corrected;
  int     lines_poisoned;
  int     errors;
  string  first_reason;
  logic [15:0] next_seq [16];

  function automatic void fail(string reason);
    errors++;
    if (first_reason == "")
      first_reason = $sformatf("%s phase %s cycle %0d: %s", unit, phase_name, cycle, reason);
    if (errors <= ERRORS_SHOWN)
      $error("%s phase %s cycle %0d: %s", unit, phase_name, cycle, reason);
  endfunction

  // Name the queued line that the output shows, to tell a reorder from a corrupted line
  function automatic string whereabouts(logic [127:0] header);
    if (last_loaded.id >= 0 && header === last_loaded.header)
      return $sformatf("it repeats line %0d", last_loaded.id);
    for (int i = 0; i < expected.size(); i++)
      if (header === expected[i].header)
        return $sformatf("it is line %0d, %0d places early", expected[i].id, i + 1);
    return "it matches no waiting line";
  endfunction

  function automatic void arrive(logic [127:0] header, logic [511:0] data, logic [511:0] mask, int arrival);
    line_t line;
    line.header = header;
    line.data = data;
    line.mask = mask;
    line.arrival = arrival;
    line.id = next_id++;
    expected.push_back(line);
    unit_tally.arrived++;
    phase_tally.arrived++;
  endfunction

  // Check a line as it enters the output register, and count it as bypassed if it arrived at that edge
  function automatic void load(logic [127:0] header, logic [511:0] data);
    line_t line;
    int kind;
    if (expected.size() == 0) begin
      fail($sformatf("line at the output while none is waiting: %s, %s", describe(header), whereabouts(header)));
      return;
    end
    line = expected.pop_front();
    if (header !== line.header) begin
      fail($sformatf("header of line %0d: expected %s, observed %s, %s", line.id, describe(line.header),
                     describe(header), whereabouts(header)));
    end else if (((data ^ line.data) & line.mask) !== 512'd0) begin
      for (int i = 0; i < 8; i++)
        if (((data[64 * i +: 64] ^ line.data[64 * i +: 64]) & line.mask[64 * i +: 64]) !== 64'd0) begin
          fail($sformatf("data of line %0d lane %0d: expected %h, observed %h", line.id, i, line.data[64 * i +: 64],
                         data[64 * i +: 64]));
          break;
        end
    end
    if (line.arrival > cycle - 1)
      fail($sformatf("line %0d at the output before it arrived", line.id));
    last_loaded = line;

    // Classify and count neighbours
    kind = (line.arrival == cycle - 1) ? BYPASS : STORED;
    if (kind == BYPASS) begin
      unit_tally.bypassed++;
      phase_tally.bypassed++;
    end else begin
      unit_tally.stored++;
      phase_tally.stored++;
      foreach (expected[i])
        if (expected[i].arrival == cycle - 1) begin
          unit_tally.same_edge++;
          phase_tally.same_edge++;
        end
    end
    if (last_kind == BYPASS && kind == STORED) begin
      unit_tally.bypass_then_stored++;
      phase_tally.bypass_then_stored++;
    end
    if (last_kind == STORED && kind == BYPASS) begin
      unit_tally.stored_then_bypass++;
      phase_tally.stored_then_bypass++;
    end
    last_kind = kind;
  endfunction

  // Sample the output at the falling edge, ahead of the rising edge that may take it
  function automatic void sample(logic valid, logic [127:0] header, logic [511:0] data, int level);
    bit held;
    held = (last_valid === 1'b1) && (last_ready === 1'b0);
    unit_tally.cycles++;
    phase_tally.cycles++;
    if ($isunknown(valid))
      fail("valid is unknown");
    if (held) begin
      if (valid !== 1'b1)
        fail("valid fell while ready was low");
      else if (header !== last_header)
        fail($sformatf("header changed while ready was low: %s, was %s", describe(header), describe(last_header)));
      else if (data !== last_data)
        fail("data changed while ready was low");
    end
    if (last_valid === 1'b1 && last_ready === 1'b1) begin
      unit_tally.checked++;
      phase_tally.checked++;
    end
    if (valid === 1'b1 && !held)
      load(header, data);
    last_valid = valid;
    last_header = header;
    last_data = data;

    // Track store occupancy, for the figures only
    if (store_level == 0 && level > 0) begin
      unit_tally.refills++;
      phase_tally.refills++;
    end
    store_level = level;
    if (level > unit_tally.peak)
      unit_tally.peak = level;
    if (level > phase_tally.peak)
      phase_tally.peak = level;
  endfunction

  // Run one primary cycle
  task automatic primary_cycle(bit offer, bit ready);
    @(negedge clk);
    cycle++;
    sample(pe_valid, pe_header, pe_data, int'(u_primary.count));
    if ($isunknown(pe_space))
      fail("pe_space is unknown");
    if (offer && pe_space === 1'b0 && pe_valid === 1'b1 && !ready)
      phase_tally.held_off++;

    // Offer a line only while pe_space is high
    pe_ready = ready;
    last_ready = ready;
    push = offer && pe_space === 1'b1;
    push_addr = random64();
    push_len = 7'(random64());
    push_window = 4'(random64());
    push_epoch = 8'(random64());
    push_tag = 20'(random64());
    push_seq = 16'(random64());
    push_data = random_line();
    if (push) begin
      push_seq = next_seq[push_window];
      next_seq[push_window] = next_seq[push_window] + 16'd1;
      arrive(egress_header(push_addr, push_len, 1'b0, push_window, push_epoch, push_seq, push_tag, 1'b0,
                           primary_generation), push_data, '1, cycle);
    end
  endtask

  // Flip one bit of a lane, where positions 64 to 71 are its check bits
  function automatic void flip(int lane_index, int position);
    if (position < 64)
      data_flip[64 * lane_index + position] = 1'b1;
    else
      check_flip[8 * lane_index + position - 64] = 1'b1;
  endfunction

  // Run one alternate cycle
  task automatic alternate_cycle(bit offer, bit ready);
    logic [63:0] addr;
    logic [63:0] offset;
    logic [511:0] mask;
    logic poison;
    int broken_lane;
    int position;

    @(negedge clk);
    cycle++;
    sample(ae_valid, ae_header, ae_data, int'(u_alternate.count));
    if ($isunknown(ae_room))
      fail("ae_room is unknown");
    if (offer && ae_room === 1'b0 && ae_valid === 1'b1 && !ready && quiet > 6)
      phase_tally.held_off++;

    // Move the reads on, and start one only while ae_room is high
    read_valid = sram_valid;
    sram_valid = access_valid;
    access_valid = rd_valid;
    rd_valid = offer && ae_room === 1'b1;
    quiet = rd_valid ? 0 : quiet + 1;
    ae_ready = ready;
    last_ready = ready;

    // Present a line with read_valid
    read_window = 4'(pick(WINDOWS));
    read_epoch = 8'(random64());
    read_descriptor = {random64(), random64()};
    clean_data = random_line();
    data_flip = '0;
    check_flip = '0;
    if (!read_valid)
      return;
    read_descriptor[90:75] = next_seq[read_window];
    next_seq[read_window] = next_seq[read_window] + 16'd1;

    // Flip one bit in some lanes, and two bits in one lane of a few lines
    mask = '1;
    poison = 1'b0;
    broken_lane = (pick(100) < 4) ? pick(8) : -1;
    for (int i = 0; i < 8; i++) begin
      if (i == broken_lane) begin
        position = pick(72);
        flip(i, position);
        flip(i, (position + 1 + pick(71)) % 72);
        mask[64 * i +: 64] = '0;
        poison = 1'b1;
      end else if (pick(100) < 8) begin
        flip(i, pick(72));
        lanes_corrected++;
      end
    end
    lines_poisoned += poison;

    addr = read_descriptor[63:0];
    offset = offsets[64 * read_window +: 64];
    arrive(egress_header(addr + offset, read_descriptor[70:64], 1'b1, read_window, read_epoch,
                         read_descriptor[90:75], read_descriptor[119:100], poison, alternate_generation),
           clean_data, mask, cycle + DECODE_STAGES);
  endtask

  task automatic step(bit offer, bit ready);
    if (unit_index == 0)
      primary_cycle(offer, ready);
    else
      alternate_cycle(offer, ready);
  endtask

  function automatic bit pipeline_empty();
    return unit_index == 0 || !(rd_valid || access_valid || sram_valid || read_valid);
  endfunction

  task automatic begin_unit(int index, string name);
    unit_index = index;
    unit = name;
    expected.delete();
    last_loaded.id = -1;
    next_id = 0;
    last_kind = 0;
    store_level = 0;
    quiet = 0;
    last_valid = 1'b0;
    last_ready = 1'b1;
    unit_tally = '{default: 0};
    foreach (next_seq[i])
      next_seq[i] = 16'(random64());
    $display("%s: started at cycle %0d", unit, cycle);
  endtask

  task automatic begin_phase(string name, string text);
    phase_name = name;
    phase_tally = '{default: 0};
    last_kind = 0;
    $display("%s phase %s: %s", unit, name, text);
  endtask

  // Drain the unit, including the reads still in flight
  task automatic drain();
    int waited;
    waited = 0;
    while (waited < DRAIN_LIMIT && (expected.size() != 0 || last_valid !== 1'b0 || !pipeline_empty())) begin
      step(1'b0, 1'b1);
      waited++;
    end
    if (expected.size() != 0)
      fail($sformatf("%0d lines never left, first line %0d: %s", expected.size(), expected[0].id,
                     describe(expected[0].header)));
  endtask

  task automatic judge(bit reached, string target);
    string verdict;
    verdict = reached ? "reached" : "NOT reached";
    $display("%s phase %s: %0d cycles, %0d lines, %0d bypassed, %0d stored, peak occupancy %0d, %0d refills, %0d bypass then stored, %0d stored then bypass, %0d same edge, held off %0d cycles: %s",
             unit, phase_name, phase_tally.cycles, phase_tally.checked, phase_tally.bypassed, phase_tally.stored,
             phase_tally.peak, phase_tally.refills, phase_tally.bypass_then_stored, phase_tally.stored_then_bypass,
             phase_tally.same_edge, phase_tally.held_off, verdict);
    if (!reached)
      fail($sformatf("phase %s did not reach its target: %s", phase_name, target));

    // Change the generation only while the unit is empty
    if (unit_index == 0)
      primary_generation = 4'(random64());
    else
      alternate_generation = 4'(random64());
  endtask

  // Run the phases of one unit
  task automatic run_unit(int index, string name, int fill_cycles, int low_burst, int high_burst, int fill_level);
    int bursts;
    int rate;

    begin_unit(index, name);

    begin_phase("a", "ready low while lines are offered, until the flag holds the upstream off");
    for (int i = 0; i < fill_cycles; i++)
      step(1'b1, 1'b0);
    drain();
    judge(phase_tally.held_off >= HELD_OFF_CYCLES && phase_tally.stored > 0,
          "the store never filled to the point where the flag held the upstream off");

    begin_phase("b", "ready high, a line offered every cycle");
    for (int i = 0; i < 3 * BYPASS_RUN; i++)
      step(1'b1, 1'b1);
    drain();
    judge(phase_tally.bypassed >= BYPASS_RUN, "too few lines went straight to the output");

    begin_phase("c", "bursts of ready low and ready high at random offer rates");
    bursts = 0;
    while (phase_tally.cycles < 1500) begin
      rate = 30 + pick(71);
      for (int i = 1 + pick(low_burst); i > 0; i--)
        step(pick(100) < rate, 1'b0);
      rate = 10 + pick(91);
      for (int i = 1 + pick(high_burst); i > 0; i--)
        step(pick(100) < rate, 1'b1);
      if (pick(4) == 0)
        for (int i = 1 + pick(3); i > 0; i--)
          step(1'b0, pick(2) == 0);
      bursts++;
    end
    drain();
    judge(phase_tally.refills >= REFILLS && phase_tally.bypass_then_stored >= NEIGHBOURS &&
          phase_tally.stored_then_bypass >= NEIGHBOURS,
          $sformatf("needs %0d refills and %0d of each neighbour order after %0d bursts", REFILLS, NEIGHBOURS,
                    bursts));

    begin_phase("d", "stored lines leave at the edges where new lines arrive");
    for (int round = 0; round < 30; round++) begin
      for (int i = 2 + pick(fill_level - 1); i > 0; i--)
        step(1'b1, 1'b0);
      for (int i = 6 + pick(8); i > 0; i--)
        step(1'b1, 1'b1);
      for (int i = pick(4); i > 0; i--)
        step(1'b0, 1'b1);
    end
    drain();
    judge(phase_tally.same_edge >= SAME_EDGE, "too few lines arrived as a stored line left");

    // Expect nothing more from an empty unit
    for (int i = 0; i < 20; i++)
      step(1'b0, pick(2) == 0);
    if (unit_tally.checked != unit_tally.arrived)
      fail($sformatf("%0d lines arrived but %0d left", unit_tally.arrived, unit_tally.checked));
    totals[index] = unit_tally;
    $display("%s: %0d lines checked, %0d bypassed, %0d stored, peak occupancy %0d, %0d refills, %0d same edge, %0d cycles",
             unit, unit_tally.checked, unit_tally.bypassed, unit_tally.stored, unit_tally.peak, unit_tally.refills,
             unit_tally.same_edge, unit_tally.cycles);
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ 64'(seed);
    void'(random64());
    $display("egress store: seed %0d", seed);

    // Drive idle inputs and pick the generations and window offsets
    push = 1'b0;
    push_addr = '0;
    push_len = '0;
    push_window = '0;
    push_epoch = '0;
    push_seq = '0;
    push_tag = '0;
    push_data = '0;
    pe_ready = 1'b1;
    rd_valid = 1'b0;
    access_valid = 1'b0;
    sram_valid = 1'b0;
    read_valid = 1'b0;
    read_window = '0;
    read_epoch = '0;
    read_descriptor = '0;
    clean_data = '0;
    data_flip = '0;
    check_flip = '0;
    ae_ready = 1'b1;
    primary_generation = 4'(random64());
    alternate_generation = 4'(random64());
    for (int i = 0; i < WINDOWS; i++)
      offsets[64 * i +: 64] = random64();
    phase_name = "reset";
    unit = "bench";

    // Reset both units
    rst = 1'b1;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    cycle = 0;

    run_unit(0, "primary", 30, 5, 8, 3);
    run_unit(1, "alternate", 60, 14, 20, 12);
    $display("alternate: %0d lanes with one bit flipped, %0d lines poisoned", lanes_corrected, lines_poisoned);

    if (totals[0].checked == 0 || totals[1].checked == 0)
      fail("no line was checked");
    if (errors == 0)
      $display("EGRESS STORE PASS");
    else
      $display("EGRESS STORE FAIL %0d errors, first at %s", errors, first_reason);
    $finish;
  end

endmodule
