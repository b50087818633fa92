// Reset X-propagation testbench

`timescale 1ns/1ps

// Window count, from the level's design file as for the RTL
`ifndef DMA_WINDOWS
`define DMA_WINDOWS 3
`endif

module xprop_tb;

  localparam int WINDOWS = `DMA_WINDOWS;
  localparam real CLK_PERIOD = 0.888;
  localparam real HCLK_PERIOD = 2.5;
  localparam int CORE_OUTPUTS = 5;
  localparam int FABRIC_OUTPUTS = 3;

  // Ports
  logic                 clk;
  logic                 hclk;
  logic                 rst_n;
  logic                 hresetn;
  wire  [15:0]          scan_out;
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

  // Idle inputs: links up, no writes, no acknowledgments, no transfers
  seginus_dma dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (16'd0),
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
    .hready     (hreadyout),
    .hwdata     (32'd0),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .irq        (irq)
  );

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  string core_names [CORE_OUTPUTS] = '{"in_ready", "pe_valid", "ae_valid", "pa_ready", "aa_ready"};
  string fabric_names [FABRIC_OUTPUTS] = '{"hreadyout", "hresp", "irq"};
  int core_unknown [CORE_OUTPUTS];
  int fabric_unknown [FABRIC_OUTPUTS];
  string core_first [CORE_OUTPUTS];
  string fabric_first [FABRIC_OUTPUTS];
  int core_samples;
  int fabric_samples;
  bit core_checking;
  bit fabric_checking;
  bit done;

  // Reset pulses of exactly the minimum length, from time 0
  initial begin
    rst_n = 1'b0;
    repeat (16) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_checking = 1'b1;
    $display("[%0t] rst_n released after 16 clk edges", $realtime);
  end

  initial begin
    hresetn = 1'b0;
    repeat (8) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    fabric_checking = 1'b1;
    $display("[%0t] hresetn released after 8 hclk edges", $realtime);
  end

  // Sample each domain's outputs at its falling edge from its reset's release
  always @(negedge clk) begin
    logic [CORE_OUTPUTS-1:0] values;
    values = {aa_ready, pa_ready, ae_valid, pe_valid, in_ready};
    if (core_checking && !done) begin
      core_samples++;
      for (int i = 0; i < CORE_OUTPUTS; i++)
        if ($isunknown(values[i])) begin
          core_unknown[i]++;
          if (core_first[i] == "")
            core_first[i] = $sformatf("%b at %0t", values[i], $realtime);
        end
    end
  end

  always @(negedge hclk) begin
    logic [FABRIC_OUTPUTS-1:0] values;
    values = {irq, hresp, hreadyout};
    if (fabric_checking && !done) begin
      fabric_samples++;
      for (int i = 0; i < FABRIC_OUTPUTS; i++)
        if ($isunknown(values[i])) begin
          fabric_unknown[i]++;
          if (fabric_first[i] == "")
            fabric_first[i] = $sformatf("%b at %0t", values[i], $realtime);
        end
    end
  end

  initial begin
    int cycles;
    int failed;
    logic [CORE_OUTPUTS-1:0] core_values;
    logic [FABRIC_OUTPUTS-1:0] fabric_values;
    $timeformat(-9, 3, " ns", 12);
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 1000;
    wait (core_checking && fabric_checking);
    repeat (cycles) @(posedge clk);
    @(negedge clk);
    #0.01;
    done = 1'b1;

    // Report each output with its last value
    core_values = {aa_ready, pa_ready, ae_valid, pe_valid, in_ready};
    fabric_values = {irq, hresp, hreadyout};
    failed = 0;
    for (int i = 0; i < CORE_OUTPUTS; i++) begin
      $display("OUTPUT %s clk samples %0d unknown %0d last %b%s", core_names[i], core_samples, core_unknown[i],
               core_values[i], core_unknown[i] ? {" first ", core_first[i]} : "");
      failed += core_unknown[i] != 0;
    end
    for (int i = 0; i < FABRIC_OUTPUTS; i++) begin
      $display("OUTPUT %s hclk samples %0d unknown %0d last %b%s", fabric_names[i], fabric_samples,
               fabric_unknown[i], fabric_values[i], fabric_unknown[i] ? {" first ", fabric_first[i]} : "");
      failed += fabric_unknown[i] != 0;
    end
    if (failed == 0)
      $display("XPROP PASS %0d outputs known for %0d clk cycles", CORE_OUTPUTS + FABRIC_OUTPUTS, core_samples);
    else
      $display("XPROP FAIL %0d outputs unknown after reset", failed);
    $finish;
  end

endmodule
