`timescale 1ns / 1ps

module tb_fourstate;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic in_ready;
  logic [127:0] in_data = '0;
  logic out_valid;
  logic out_ready = 1'b1;
  logic [39:0] out_sample;
  logic [15:0] out_tag;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  always #0.5 core_clk = ~core_clk;

  recon_tile dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_sample(out_sample),
    .out_tag(out_tag),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int errors = 0;
  int checked = 0;
  int beats_out = 0;
  logic checking = 1'b0;

  // the first CASE_BEATS output beats of a committed case, from the folder given by +case_dir=; in case
  // filter_intra they end with its first 32x32 block (output beats 384 to 639), whose prediction reads
  // entries 31 and beyond of both edge arrays
  localparam int CASE_BEATS = 640;
  localparam int CASE_CYCLES = 20000;
  localparam int MAX_CASE_IN = 8192;
  localparam int MAX_CASE_OUT = 8192;
  logic [127:0] case_in [MAX_CASE_IN];
  logic [55:0] case_out [MAX_CASE_OUT];
  logic [31:0] case_counts [2];
  int case_in_count = 0;
  int case_out_count = 0;

  // control outputs, looked at just before every rising edge
  always @(negedge core_clk) begin
    #0.4;
    if (checking) begin
      checked++;
      if ($isunknown(in_ready) || $isunknown(out_valid) || $isunknown(out_tag)) begin
        errors++;
        if (errors <= 5) begin
          $display("ERROR at %0t: unknown control output: in_ready %b out_valid %b out_tag %b", $time, in_ready, out_valid, out_tag);
        end
      end
      if (out_valid === 1'b1 && out_ready) begin
        beats_out++;
      end
    end
  end

  task automatic send(input logic [127:0] beat);
    int waited;
    @(negedge core_clk);
    in_valid = 1'b1;
    in_data = beat;
    #0.4;
    waited = 0;
    while ((in_ready !== 1'b1) && (waited < 500)) begin
      @(negedge core_clk);
      #0.4;
      waited++;
    end
    if (in_ready !== 1'b1) begin
      errors++;
      $display("ERROR: beat not taken in 500 cycles");
    end
    @(negedge core_clk);
    in_valid = 1'b0;
    in_data = '0;
  endtask

  initial begin
    logic [127:0] beat;

    // reset with defined inputs
    repeat (8) @(negedge core_clk);
    core_rst_n = 1'b1;
    checking = 1'b1;
    #0.1;

    if (in_ready !== 1'b1) begin
      errors++;
      $display("ERROR: in_ready is %b in the first cycle after reset", in_ready);
    end

    // idle tile
    repeat (64) @(negedge core_clk);

    // 8-bit 4:2:0 configuration, then one 4x4 DC_PRED luma block without residual
    beat = '0;
    beat[127:126] = 2'd0;
    beat[13:2] = 12'd63;
    send(beat);
    beat = '0;
    beat[127:126] = 2'd1;
    beat[87] = 1'b1;
    beat[62:55] = 8'd64;
    beat[70:63] = 8'd64;
    beat[80:76] = 5'd1;
    beat[75:71] = 5'd1;
    send(beat);

    fork
      begin
        wait (beats_out == 4);
      end
      begin
        repeat (2000) @(negedge core_clk);
      end
    join_any
    disable fork;
    repeat (16) @(negedge core_clk);

    if (beats_out != 4) begin
      errors++;
      $display("ERROR: %0d output beats for a 4x4 block, expected 4", beats_out);
    end

    run_case();

    if (errors != 0) begin
      $display("FAIL: %0d errors in %0d checked cycles", errors, checked);
      $fatal(1);
    end
    $display("PASS: %0d checked cycles, %0d output beats", checked, beats_out);
    $finish;
  end

  // reset, then the case's input beats with out_ready high; every output beat up to CASE_BEATS is compared
  // with the case in all four states, so an unknown or floating bit is a mismatch
  task automatic run_case();
    string case_dir;
    int fd;
    int in_index;
    int out_index;
    int cycles;
    int mismatches;

    if (!$value$plusargs("case_dir=%s", case_dir)) begin
      errors++;
      $display("ERROR: no +case_dir= given");
      return;
    end
    foreach (case_counts[i]) begin
      case_counts[i] = '0;
    end
    fd = $fopen({case_dir, "/count.hex"}, "r");
    if (fd == 0) begin
      errors++;
      $display("ERROR: cannot read %s/count.hex", case_dir);
      return;
    end
    $fclose(fd);
    $readmemh({case_dir, "/count.hex"}, case_counts);
    case_in_count = int'(case_counts[0]);
    case_out_count = int'(case_counts[1]);
    if (case_in_count <= 0 || case_in_count > MAX_CASE_IN || case_out_count < CASE_BEATS || case_out_count > MAX_CASE_OUT) begin
      errors++;
      $display("ERROR: %s/count.hex gives %0d input and %0d output beats", case_dir, case_in_count, case_out_count);
      return;
    end
    $readmemh({case_dir, "/in.hex"}, case_in, 0, case_in_count - 1);
    $readmemh({case_dir, "/out.hex"}, case_out, 0, case_out_count - 1);
    if ($isunknown(case_in[case_in_count - 1]) || $isunknown(case_out[CASE_BEATS - 1])) begin
      errors++;
      $display("ERROR: the files of %s do not hold the beats that count.hex gives", case_dir);
      return;
    end

    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;

    in_index = 0;
    out_index = 0;
    cycles = 0;
    mismatches = 0;
    while (out_index < CASE_BEATS && cycles < CASE_CYCLES) begin
      in_valid = in_index < case_in_count;
      in_data = in_valid ? case_in[in_index] : '0;
      #0.4;
      cycles++;
      if (in_valid && in_ready === 1'b1) begin
        in_index++;
      end
      if (out_valid === 1'b1) begin
        if ({out_tag, out_sample} !== case_out[out_index]) begin
          mismatches++;
          if (mismatches <= 5) begin
            $display("ERROR: case beat %0d expected %h, got %h", out_index, case_out[out_index], {out_tag, out_sample});
          end
        end
        out_index++;
      end
      @(negedge core_clk);
    end
    in_valid = 1'b0;
    in_data = '0;

    if (out_index < CASE_BEATS) begin
      errors++;
      $display("ERROR: case: %0d of the first %0d output beats in %0d cycles", out_index, CASE_BEATS, CASE_CYCLES);
    end
    errors += mismatches;
    $display("case %s: %0d output beats compared in %0d cycles, %0d input beats taken, %0d mismatches",
             case_dir, out_index, cycles, in_index, mismatches);
  endtask

endmodule
