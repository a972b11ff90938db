// Unit testbench for seg_fft against frames and bins from the reference model.
`timescale 1ns / 1ps

module seg_fft_tb;

  localparam int LATENCY = 45;
  localparam int MAX_FRAMES = 1024;
  localparam int MAX_STARTS = MAX_FRAMES + 8;
  localparam int REPORT_LIMIT = 10;

  logic clk;
  logic rst_n;
  logic in_valid;
  logic [4:0] in_index;
  logic signed [11:0] in_re;
  logic signed [11:0] in_im;
  logic out_valid;
  logic [4:0] out_index;
  logic signed [15:0] out_re;
  logic signed [15:0] out_im;

  seg_fft dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_valid_data({2{in_valid}}),
    .in_index(in_index),
    .in_re(in_re),
    .in_im(in_im),
    .out_valid(out_valid),
    .out_index(out_index),
    .out_re(out_re),
    .out_im(out_im)
  );

  // VECTORS
  logic [31:0] samples [MAX_FRAMES * 32];
  logic [31:0] expected_bins [MAX_FRAMES * 32];
  string input_file;
  string expected_file;
  int frame_count;
  int seed;
  int reset_frame;

  // SCOREBOARD
  int cycle;
  int start_cycle [MAX_STARTS];
  int start_frame [MAX_STARTS];
  int started;
  int pending;
  int checked;
  int completed;
  int dropped;
  int errors;

  real period_ns;

  initial begin
    period_ns = 6.982;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // OUTPUT CHECK
  // Inputs change on the falling edge and outputs are sampled on the rising
  // edge, before it updates them. A frame whose index 0 was driven in cycle c
  // must show out_index t in cycle c + LATENCY + t, and nothing else may be valid.
  always @(posedge clk) begin
    int offset;
    int frame;
    logic [31:0] expected;
    if (rst_n) begin
      if (pending < started && cycle >= start_cycle[pending] + LATENCY) begin
        offset = cycle - start_cycle[pending] - LATENCY;
        frame = start_frame[pending];
        expected = expected_bins[frame * 32 + offset];
        checked++;
        if (!out_valid || out_index != 5'(offset) || {out_im, out_re} != expected) begin
          errors++;
          if (errors <= REPORT_LIMIT) begin
            $display("MISMATCH frame %0d t %0d bin %0d: expected valid 1 index %0d re %0d im %0d, got valid %0b index %0d re %0d im %0d",
                     frame, offset, {offset[0], offset[1], offset[2], offset[3], offset[4]}, offset,
                     $signed(expected[15:0]), $signed(expected[31:16]), out_valid, out_index, out_re, out_im);
          end
        end
        if (offset == 31) begin
          pending++;
          completed++;
        end
      end else if (out_valid) begin
        errors++;
        if (errors <= REPORT_LIMIT) begin
          $display("MISMATCH cycle %0d: out_valid with no frame due (index %0d)", cycle, out_index);
        end
      end
    end else if (out_valid) begin
      errors++;
      if (errors <= REPORT_LIMIT) begin
        $display("MISMATCH cycle %0d: out_valid during reset", cycle);
      end
    end
  end

  // STIMULUS
  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      in_valid = 1'b0;
      in_index = 5'($urandom);
      in_re = 12'($urandom);
      in_im = 12'($urandom);
    end
  endtask

  task automatic drive_frame(input int frame, input int stop_after);
    for (int n = 0; n < 32 && n < stop_after; n++) begin
      @(negedge clk);
      if (n == 0) begin
        start_cycle[started] = cycle;
        start_frame[started] = frame;
        started++;
      end
      in_valid = 1'b1;
      in_index = 5'(n);
      in_re = samples[frame * 32 + n][11:0];
      in_im = samples[frame * 32 + n][27:16];
    end
  endtask

  function automatic int gap_length();
    int choice;
    choice = $urandom_range(0, 15);
    case (choice)
      0: return 1;
      1: return 2;
      2: return 5;
      3: return 16;
      4: return 31;
      5: return 32;
      6: return 33;
      7: return 47;
      default: return 0;
    endcase
  endfunction

  initial begin
    if (!$value$plusargs("input=%s", input_file) || !$value$plusargs("expected=%s", expected_file)
        || !$value$plusargs("frames=%d", frame_count)) begin
      $display("seg_fft_tb needs +input=FILE +expected=FILE +frames=N");
      $display("BENCH FAIL");
      $finish;
    end
    if (frame_count < 1 || frame_count > MAX_FRAMES) begin
      $display("frame count %0d out of range", frame_count);
      $display("BENCH FAIL");
      $finish;
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    reset_frame = frame_count / 2;
    void'($value$plusargs("reset_frame=%d", reset_frame));
    for (int i = 0; i < MAX_FRAMES * 32; i++) begin
      samples[i] = 'x;
      expected_bins[i] = 'x;
    end
    $readmemh(input_file, samples, 0, frame_count * 32 - 1);
    $readmemh(expected_file, expected_bins, 0, frame_count * 32 - 1);
    for (int i = 0; i < frame_count * 32; i++) begin
      if ($isunknown(samples[i]) || $isunknown(expected_bins[i])) begin
        $display("vector line %0d missing in %s or %s", i, input_file, expected_file);
        $display("BENCH FAIL");
        $finish;
      end
    end
    void'($urandom(seed));

    cycle = 0;
    started = 0;
    pending = 0;
    checked = 0;
    completed = 0;
    dropped = 0;
    errors = 0;
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_index = '0;
    in_re = '0;
    in_im = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    idle(2);

    // Frames in file order: back to back, or after a gap of random length.
    // One frame follows its predecessor directly and is cut by a reset, which
    // also drops the predecessor's outputs. It is sent again afterwards.
    for (int frame = 0; frame < frame_count; frame++) begin
      if (frame != reset_frame) begin
        idle(gap_length());
      end else begin
        drive_frame(frame, 13);
        @(negedge clk);
        rst_n = 1'b0;
        in_valid = 1'b0;
        dropped += started - pending;
        pending = started;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        idle(1);
      end
      drive_frame(frame, 32);
    end
    idle(LATENCY + 40);

    if (completed + dropped != started) begin
      $display("%0d frames started, %0d completed, %0d dropped by the reset", started, completed, dropped);
      errors++;
    end
    $display("seg_fft_tb: %0d frames completed, %0d dropped by the reset, %0d outputs checked, %0d errors in %0d cycles",
             completed, dropped, checked, errors, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(period_ns * (MAX_FRAMES * 96 + 1000));
    $display("watchdog expired at cycle %0d", cycle);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
