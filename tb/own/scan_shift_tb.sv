// Scan shift testbench

`timescale 1ns/1ps

// Window count, from the level's design file as for the RTL
`ifndef DMA_WINDOWS
`define DMA_WINDOWS 3
`endif

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int WINDOWS = `DMA_WINDOWS;
  localparam real PERIOD = 10.0;

  // Ports
  logic                 clk;
  logic                 hclk;
  logic                 rst_n;
  logic                 hresetn;
  logic                 scan_en;
  logic                 test_mode;
  logic [CHAINS-1:0]    scan_in;
  wire  [CHAINS-1:0]    scan_out;
  wire                  in_ready;
  wire                  pe_valid;
  wire  [127:0]         pe_header;
  wire  [511:0]         pe_data;
  wire                  ae_valid;
  wire  [127:0]         ae_header;
  wire  [511:0]         ae_data;
  wire                  pa_ready;
  wire                  aa_ready;
  wire                  hreadyout;
  wire                  hresp;
  wire  [31:0]          hrdata;
  wire                  irq;

  seginus_dma dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .in_valid   (1'b0),
    .in_ready   (in_ready),
    .in_header  (96'd0),
    .in_data    (512'd0),
    .pe_valid   (pe_valid),
    .pe_ready   (1'b1),
    .pe_header  (pe_header),
    .pe_data    (pe_data),
    .ae_valid   (ae_valid),
    .ae_ready   (1'b1),
    .ae_header  (ae_header),
    .ae_data    (ae_data),
    .pa_valid   (1'b0),
    .pa_ack     (64'd0),
    .pa_ready   (pa_ready),
    .aa_valid   (1'b0),
    .aa_ack     (64'd0),
    .aa_ready   (aa_ready),
    .link_up    ({WINDOWS{1'b1}}),
    .hsel       (1'b0),
    .haddr      (12'd0),
    .htrans     (2'b00),
    .hwrite     (1'b0),
    .hsize      (3'b010),
    .hburst     (3'b000),
    .hprot      (4'b0011),
    .hmastlock  (1'b0),
    .hready     (1'b1),
    .hwdata     (32'd0),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .irq        (irq)
  );

  // Gate override from the check's driver, empty unless it diagnoses
  scan_shift_force force_gates ();

  // Both clocks at the shift rate, in phase; no chain mixes them
  initial begin
    clk = 1'b0;
    hclk = 1'b0;
    forever begin
      #(PERIOD / 2);
      clk = ~clk;
      hclk = ~hclk;
    end
  end

  // Bit t of chain i: alternating, then a walking one at a place of its own, then a hash
  function automatic bit pattern(input int chain, input int t);
    int unsigned mixed;
    if (t < 32)
      return 1'((t + chain) % 2);
    if (t < 96)
      return 1'(t - 32 == 4 * chain + 1);
    mixed = 32'(t) * 32'd2654435761 + 32'(chain) * 32'd40503 + 32'd12345;
    return mixed[17];
  endfunction

  int length [CHAINS];
  bit inverted [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  string first_fault [CHAINS];

  initial begin
    int longest;
    int extra;
    int cycles;
    int failed;
    bit expected;
    string name;

    // Chain lengths and inversions from the chain report
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      name = $sformatf("length%0d=%%d", i);
      if (!$value$plusargs(name, length[i]) || length[i] <= 0)
        $fatal(1, "scan_shift_tb: no +length%0d", i);
      name = $sformatf("inverted%0d=%%d", i);
      if (!$value$plusargs(name, inverted[i]))
        $fatal(1, "scan_shift_tb: no +inverted%0d", i);
      if (length[i] > longest)
        longest = length[i];
      checked[i] = 0;
      mismatches[i] = 0;
      unknown[i] = 0;
      first_fault[i] = "";
    end
    if (!$value$plusargs("extra=%d", extra))
      extra = 128;
    cycles = longest + extra;

    // Enter shift mode
    test_mode = 1'b1;
    scan_en = 1'b1;
    rst_n = 1'b1;
    hresetn = 1'b1;
    scan_in = '0;
    $display("shift: %0d chains, longest %0d, %0d cycles", CHAINS, longest, cycles);

    // Drive and sample at the falling edge: edge t shifts pattern bit t into each chain
    for (int t = 0; t <= cycles; t++) begin
      @(negedge clk);
      for (int i = 0; i < CHAINS; i++) begin
        if (t >= length[i]) begin
          expected = pattern(i, t - length[i]) ^ inverted[i];
          checked[i]++;
          if (scan_out[i] !== expected) begin
            if (scan_out[i] === 1'bx || scan_out[i] === 1'bz)
              unknown[i]++;
            else
              mismatches[i]++;
            if (first_fault[i] == "")
              first_fault[i] = $sformatf("cycle %0d: got %b, expected %b", t, scan_out[i], expected);
          end
        end
      end
      if (t < cycles)
        for (int i = 0; i < CHAINS; i++)
          scan_in[i] = pattern(i, t);
      if (t % 500 == 0)
        $display("shift: cycle %0d of %0d", t, cycles);
    end

    // Report each chain
    failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (mismatches[i] == 0 && unknown[i] == 0 && checked[i] > extra)
        $display("CHAIN %0d PASS length %0d inverted %0d checked %0d", i, length[i], inverted[i], checked[i]);
      else begin
        $display("CHAIN %0d FAIL length %0d inverted %0d checked %0d wrong %0d unknown %0d first %s", i,
                 length[i], inverted[i], checked[i], mismatches[i], unknown[i], first_fault[i]);
        failed++;
      end
    end
    if (failed == 0)
      $display("SHIFT PASS %0d chains", CHAINS);
    else
      $display("SHIFT FAIL %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
