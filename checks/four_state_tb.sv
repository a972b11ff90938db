`timescale 1ns/1ps

module four_state_tb;

  localparam realtime CORE_HALF = 3.0545;
  localparam realtime FAB_HALF = 5.0;
  localparam realtime RESET_LENGTH = 60.0;  // twice the specification's minimum
  localparam [15:0] TAG = 16'hA5C3;

  // PORTS
  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  logic rst_core_n = 1'bx;
  logic rst_fab_n = 1'bx;
  logic [31:0] s_corr_tdata = 'x;
  logic s_corr_tvalid = 1'bx;
  logic s_corr_tlast = 1'bx;
  wire s_corr_tready;
  wire [63:0] m_res_tdata;
  wire m_res_tvalid;
  wire m_res_tlast;
  logic m_res_tready = 1'bx;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [8:0] scan_in = 9'd0;
  wire [8:0] scan_out;

  ouse_acq dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .s_corr_tdata  (s_corr_tdata),
    .s_corr_tvalid (s_corr_tvalid),
    .s_corr_tlast  (s_corr_tlast),
    .s_corr_tready (s_corr_tready),
    .clk_fab       (clk_fab),
    .rst_fab_n     (rst_fab_n),
    .m_res_tdata   (m_res_tdata),
    .m_res_tvalid  (m_res_tvalid),
    .m_res_tlast   (m_res_tlast),
    .m_res_tready  (m_res_tready),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(CORE_HALF) clk_core = ~clk_core;

  initial begin
    #1.25;
    forever #(FAB_HALF) clk_fab = ~clk_fab;
  end

  // CONTROL OUTPUTS AND REGISTERS
  // Every one-bit output is sampled on both edges of both clocks once the first reset has acted, and so is
  // every register that the check names (module four_state_registers, which the check writes for each run).
  logic checking = 1'b0;
  int errors = 0;
  int samples = 0;

  four_state_registers registers ();

  task automatic sample(input string edge_name);
    if (checking) begin
      samples++;
      if (s_corr_tready !== 1'b0 && s_corr_tready !== 1'b1)
        report($sformatf("s_corr_tready is %b at %s", s_corr_tready, edge_name));
      if (m_res_tvalid !== 1'b0 && m_res_tvalid !== 1'b1)
        report($sformatf("m_res_tvalid is %b at %s", m_res_tvalid, edge_name));
      if (m_res_tlast !== 1'b0 && m_res_tlast !== 1'b1)
        report($sformatf("m_res_tlast is %b at %s", m_res_tlast, edge_name));
      registers.sample(edge_name);
    end
  endtask

  task automatic report(input string message);
    errors++;
    if (errors <= 20)
      $display("%0.3f ns: unknown output: %s", $realtime, message);
  endtask

  always @(posedge clk_core) sample("clk_core rise");
  always @(negedge clk_core) sample("clk_core fall");
  always @(posedge clk_fab) sample("clk_fab rise");
  always @(negedge clk_fab) sample("clk_fab fall");

  // RESULT BEATS
  int beats = 0;
  int packets = 0;
  logic [63:0] header = 64'd0;

  always @(posedge clk_fab) begin
    if (checking && m_res_tvalid === 1'b1 && m_res_tready === 1'b1) begin
      if (^m_res_tdata === 1'bx)
        report($sformatf("m_res_tdata is %h on a valid beat", m_res_tdata));
      if (beats == 0)
        header = m_res_tdata;
      beats++;
      if (m_res_tlast === 1'b1) begin
        if (beats != 5)
          report($sformatf("result packet of %0d beats", beats));
        packets++;
        beats = 0;
      end
    end
  end

  // SOURCE
  int accepted = 0;

  task automatic send(input logic [31:0] data, input logic last);
    @(negedge clk_core);
    s_corr_tdata = data;
    s_corr_tlast = last;
    s_corr_tvalid = 1'b1;
    @(posedge clk_core);
    while (s_corr_tready !== 1'b1)
      @(posedge clk_core);
    accepted++;
    @(negedge clk_core);
    s_corr_tvalid = 1'b0;
    s_corr_tdata = 'x;
    s_corr_tlast = 1'bx;
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  // SEQUENCE
  // Data inputs stay unknown whenever their valid is low, so any path from them into control shows.
  initial begin
    #2.0;
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    #1.0;
    checking = 1'b1;
    s_corr_tvalid = 1'b0;
    #(RESET_LENGTH);
    rst_fab_n = 1'b1;
    #13.3;
    rst_core_n = 1'b1;
    core_cycles(40);

    // configuration, an unknown packet and a short candidate
    send(32'h1000_0000, 1'b0);
    send(32'h010F_FFFF, 1'b0);
    send(32'h0300_00FF, 1'b1);
    send(32'hF000_0000, 1'b0);
    send(32'h0123_4567, 1'b1);
    send({4'h2, 12'h000, TAG}, 1'b1);
    core_cycles(20);
    m_res_tready = 1'b0;
    core_cycles(200);
    m_res_tready = 1'b1;
    core_cycles(300);

    // core reset alone, with the fabric running
    @(negedge clk_core);
    rst_core_n = 1'b0;
    #(RESET_LENGTH);
    rst_core_n = 1'b1;
    core_cycles(60);

    // fabric reset alone
    @(negedge clk_fab);
    rst_fab_n = 1'b0;
    #(RESET_LENGTH);
    rst_fab_n = 1'b1;
    core_cycles(60);

    if (accepted != 6)
      report($sformatf("%0d of 6 words accepted", accepted));
    if (packets != 1)
      report($sformatf("%0d result packets, expected 1", packets));
    else if (header[15:0] !== TAG || header[17:16] !== 2'd1 || header[39:32] !== 8'd1)
      report($sformatf("result header %h, expected tag %h, status short and one dropped packet", header, TAG));
    $display("four-state: %0d samples of 3 outputs, %0d words accepted, %0d result packets", samples, accepted, packets);
    registers.summary(samples);
    if (errors + registers.errors == 0)
      $display("FOUR STATE PASS");
    else
      $display("FOUR STATE FAIL %0d errors", errors + registers.errors);
    $finish;
  end

  initial begin
    #100000.0;
    $display("FOUR STATE FAIL watchdog at %0.0f ns", $realtime);
    $finish;
  end

endmodule
