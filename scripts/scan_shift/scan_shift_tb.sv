module scan_shift_tb;

  localparam int MAX_CYCLES = 1 << 16;
  localparam int HALF_PERIOD_PS = 2500;

  logic core_clk;
  logic core_rst_n;
  logic in_valid;
  logic in_ready;
  logic [127:0] in_data;
  logic out_valid;
  logic out_ready;
  logic [39:0] out_sample;
  logic [15:0] out_tag;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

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

  logic [15:0] stimulus [MAX_CYCLES];
  int cycles;
  string stimulus_file;
  string response_file;
  int response;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles < 1 || cycles > MAX_CYCLES) begin
      $fatal(1, "scan_shift_tb: +cycles=N is needed, N at most %0d", MAX_CYCLES);
    end
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file)) begin
      $fatal(1, "scan_shift_tb: +stimulus=FILE and +response=FILE are needed");
    end
    $readmemh(stimulus_file, stimulus, 0, cycles - 1);
    response = $fopen(response_file, "w");
    if (response == 0) begin
      $fatal(1, "scan_shift_tb: cannot write %s", response_file);
    end

    // shift mode, reset released so that only scan_en opens the clock gates
    core_clk = 1'b0;
    core_rst_n = 1'b1;
    scan_en = 1'b1;
    in_valid = 1'b0;
    in_data = '0;
    out_ready = 1'b1;
    scan_in = '0;

    // drive scan_in and sample scan_out in the low phase, one word a cycle
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = stimulus[cycle];
      #(HALF_PERIOD_PS);
      $fwrite(response, "%b\n", scan_out);
      core_clk = 1'b1;
      #(HALF_PERIOD_PS);
      core_clk = 1'b0;
    end

    $fclose(response);
    $finish;
  end

endmodule
