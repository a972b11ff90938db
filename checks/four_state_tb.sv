`timescale 1ns/1ps

module four_state_tb;

  localparam realtime CORE_HALF = 3.0545;
  localparam realtime FAB_HALF = 5.0;
  localparam realtime RESET_LENGTH = 60.0;  // twice the specification's minimum
  localparam [15:0] TAG = 16'hA5C3;
  localparam [15:0] TAG_SEARCHED = 16'h3C5A;
  localparam [15:0] TAG_FLAGGED = 16'h0F1E;
  localparam int RESULT_WAIT = 24000;  // core cycles, above the 21,505 of one candidate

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

  task automatic mismatch(input string message);
    errors++;
    $display("%0.3f ns: wrong result: %s", $realtime, message);
  endtask

  always @(posedge clk_core) sample("clk_core rise");
  always @(negedge clk_core) sample("clk_core fall");
  always @(posedge clk_fab) sample("clk_fab rise");
  always @(negedge clk_fab) sample("clk_fab fall");

  // RESULT BEATS
  // A header counts as flagged only when all its 64 bits are known and bit 18 is set.
  int beats = 0;
  int packets = 0;
  int flagged = 0;
  logic [63:0] headers [3];

  always @(posedge clk_fab) begin
    if (checking && m_res_tvalid === 1'b1 && m_res_tready === 1'b1) begin
      if (^m_res_tdata === 1'bx)
        report($sformatf("m_res_tdata is %h on a valid beat", m_res_tdata));
      if (beats == 0) begin
        if (packets < 3)
          headers[packets] = m_res_tdata;
        if (^m_res_tdata !== 1'bx && m_res_tdata[18] === 1'b1)
          flagged++;
      end
      beats++;
      if (m_res_tlast === 1'b1) begin
        if (beats != 5)
          mismatch($sformatf("result packet of %0d beats", beats));
        packets++;
        beats = 0;
      end
    end
  end

  // SOURCE
  int accepted = 0;
  logic [31:0] seed = 32'd1;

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

  // Q and I sign-extended to 16 bits each, as the source drives them
  function automatic logic [31:0] dump(input logic [23:0] value);
    return {{4{value[23]}}, value[23:12], {4{value[11]}}, value[11:0]};
  endfunction

  task automatic check_header(input int index, input logic [15:0] tag, input logic [1:0] status,
                              input logic flag, input logic [2:0] count, input logic [7:0] dropped);
    logic [63:0] expected;
    expected = {24'd0, dropped, 5'd0, count, 5'd0, flag, status, tag};
    $display("four-state: result %0d header %h", index, headers[index]);
    if (headers[index] !== expected)
      mismatch($sformatf("result %0d header %h, expected %h", index, headers[index], expected));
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

    // bad write to 0x25, then a searched candidate
    send(32'h1000_0000, 1'b0);
    send(32'h2500_1234, 1'b1);
    send({4'h2, 12'h000, TAG_SEARCHED}, 1'b0);
    for (int word = 0; word < 1024; word++) begin
      seed = seed * 32'd1664525 + 32'd1013904223;
      send(dump(seed[31:8]), word == 1023);
    end

    // bad write to 0x10, then a short candidate that waits for the store
    send(32'h1000_0000, 1'b0);
    send(32'h10AB_CDEF, 1'b1);
    send({4'h2, 12'h000, TAG_FLAGGED}, 1'b1);
    for (int cycle = 0; cycle < RESULT_WAIT && packets < 3; cycle++)
      core_cycles(1);
    core_cycles(20);

    if (accepted != 1036)
      mismatch($sformatf("%0d of 1036 words accepted", accepted));
    if (packets != 3)
      mismatch($sformatf("%0d result packets, expected 3", packets));
    check_header(0, TAG, 2'd1, 1'b0, 3'd0, 8'd1);
    check_header(1, TAG_SEARCHED, 2'd0, 1'b1, 3'd4, 8'd0);
    check_header(2, TAG_FLAGGED, 2'd1, 1'b1, 3'd0, 8'd0);
    $display("four-state: %0d samples of 3 outputs, %0d words accepted, %0d result packets, %0d with the configuration-error flag",
             samples, accepted, packets, flagged);
    registers.summary(samples);
    if (errors + registers.errors == 0)
      $display("FOUR STATE PASS");
    else
      $display("FOUR STATE FAIL %0d errors", errors + registers.errors);
    $finish;
  end

  initial begin
    #400000.0;
    $display("FOUR STATE FAIL watchdog at %0.0f ns", $realtime);
    $finish;
  end

endmodule
