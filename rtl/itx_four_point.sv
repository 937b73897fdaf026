module itx_four_point
  import itx_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic valid,
  input  logic [1:0] kernel,
  input  logic column_pass,
  input  logic [3:0][VALUE_W-1:0] operand,
  output logic [3:0][VALUE_W-1:0] rounded,
  output logic [3:0][15:0] result
);

  localparam int HIGH_W = ACC_W - 12;

  // row inputs have at most 18 bits and column inputs 16
  logic [3:0][17:0] t;
  logic [3:0][17:0] w;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      t[i] = operand[i][17:0];
      // the row pass of the walsh-hadamard transform drops two bits first
      w[i] = column_pass ? t[i] : 18'($signed(t[i]) >>> 2);
    end
  end

  // coefficients of each output, x[i] = sum of coefficient[i][j] * input[j]; the Walsh-Hadamard steps
  // are written as sums over a, c, d and b (the inputs in that order) scaled by 2048, so that the
  // rounding shift of the other kernels gives the halving of the lifting step
  localparam int DCT [4][4] = '{'{2896, 0, 2896, 0}, '{2896, 0, -2896, 0}, '{0, 1567, 0, -3784}, '{0, 3784, 0, 1567}};
  localparam int ADST [4][4] = '{'{1321, 3344, 3803, 2482}, '{2482, 3344, -1321, -3803}, '{3344, 0, -3344, 3344},
    '{3803, -3344, 2482, -1321}};
  localparam int WHT [4][4] = '{'{4096, 4096, 0, 0}, '{2048, 2048, -2048, -2048}, '{2048, -2048, -2048, 2048},
    '{0, 0, 4096, -4096}};

  // Products, computed only for a valid operand, so the stages are clock gated when idle. Each
  // kernel has its own rows and reduction, and the kernel selects the result.
  logic product_valid;
  logic [1:0] product_kernel;
  logic product_column;
  acc_t product [4][4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= valid;
    end
  end

  always_ff @(posedge clk) begin
    product_kernel <= kernel;
    product_column <= column_pass;
    if (valid) begin
      for (int i = 0; i < 4; i++) begin
        rows_t rows;
        int count;
        case (kernel)
          KERNEL_DCT: begin
            rows = product_rows(t, DCT[i][0], DCT[i][1], DCT[i][2], DCT[i][3], 2048, count);
            rows = reduce(rows, count, 4);
          end
          KERNEL_ADST: begin
            rows = product_rows(t, ADST[i][0], ADST[i][1], ADST[i][2], ADST[i][3], 2048, count);
            rows = reduce(rows, count, 4);
          end
          KERNEL_IDENTITY: begin
            rows = product_rows(t, i == 0 ? 5793 : 0, i == 1 ? 5793 : 0, i == 2 ? 5793 : 0, i == 3 ? 5793 : 0, 2048, count);
            rows = reduce(rows, count, 4);
          end
          default: begin
            rows = product_rows(w, WHT[i][0], WHT[i][1], WHT[i][2], WHT[i][3], 0, count);
            rows = reduce(rows, count, 4);
          end
        endcase
        for (int r = 0; r < 4; r++) begin
          product[i][r] <= rows[r];
        end
      end
    end
  end

  // Round2 by 12 and the butterflies in one step: each rounded value is the integer part of its two rows
  // plus the carry out of their fraction bits, so a butterfly adds integer parts and carries.

  // butterfly partners: first, second and whether the second is subtracted
  logic [3:0][1:0] first;
  logic [3:0][1:0] second;
  logic [3:0] second_used;
  logic [3:0] subtract;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      first[i] = 2'(i);
      second[i] = 2'(i);
      second_used[i] = 1'b0;
      subtract[i] = 1'b0;
    end
    if (product_kernel == KERNEL_DCT) begin
      first = {2'd0, 2'd1, 2'd1, 2'd0};
      second = {2'd3, 2'd2, 2'd2, 2'd3};
      second_used = 4'b1111;
      subtract = 4'b1100;
    end
    if (product_kernel == KERNEL_WHT) begin
      first = {2'd3, 2'd2, 2'd1, 2'd0};
      second = {2'd2, 2'd2, 2'd1, 2'd1};
      second_used = 4'b1001;
      subtract = 4'b0001;
    end
  end

  // The constant ones of a complemented pair and the rounding of the column shift join the butterfly's
  // rows. The fraction carries, which come last, take the final adder's carry input and the free low
  // bit of the carry row.
  logic sum_valid;
  logic [1:0] sum_kernel;
  logic sum_column;
  logic [3:0][1:0][HIGH_W-1:0] sum_rows;
  logic [3:0] sum_carry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    logic [3:0][1:0][HIGH_W-1:0] whole;
    logic [3:0] carry;
    sum_kernel <= product_kernel;
    sum_column <= product_column;
    if (product_valid) begin
      for (int i = 0; i < 4; i++) begin
        rows_t rows;
        logic [12:0] fraction;
        for (int r = 0; r < ROWS_MAX; r++) begin
          rows[r] = r < 4 ? product[i][r] : '0;
        end
        rows = reduce(rows, 4, 2);
        fraction = {1'b0, rows[0][11:0]} + {1'b0, rows[1][11:0]};
        carry[i] = fraction[12];
        whole[i][0] = rows[0][ACC_W-1:12];
        whole[i][1] = rows[1][ACC_W-1:12];
      end
      for (int i = 0; i < 4; i++) begin
        rows_t rows;
        for (int r = 0; r < ROWS_MAX; r++) begin
          rows[r] = '0;
        end
        rows[0] = acc_t'(whole[first[i]][0]);
        rows[1] = acc_t'(whole[first[i]][1]);
        if (second_used[i]) begin
          rows[2] = acc_t'(HIGH_W'(whole[second[i]][0] ^ {HIGH_W{subtract[i]}}));
          rows[3] = acc_t'(HIGH_W'(whole[second[i]][1] ^ {HIGH_W{subtract[i]}}));
        end
        rows[4] = acc_t'(subtract[i]) + (product_column && product_kernel != KERNEL_WHT ? acc_t'(8) : '0);
        rows = reduce(rows, 5, 2);
        sum_rows[i][0] <= rows[0][HIGH_W-1:0];
        sum_rows[i][1] <= {rows[1][HIGH_W-1:1], second_used[i] & (carry[second[i]] ^ subtract[i])};
        sum_carry[i] <= carry[first[i]];
      end
    end
  end

  // final sums
  logic [1:0] final_kernel;
  logic final_column;
  logic [3:0][HIGH_W-1:0] final_value;

  always_ff @(posedge clk) begin
    final_kernel <= sum_kernel;
    final_column <= sum_column;
    for (int i = 0; i < 4; i++) begin
      if (sum_valid) begin
        final_value[i] <= HIGH_W'(add_select(acc_t'(sum_rows[i][0]), acc_t'(sum_rows[i][1]), sum_carry[i]));
      end
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_rounded
    assign rounded[i] = final_value[i][VALUE_W-1:0];
  end

  // clamps and the column shift, whose rounding was added above
  // For a DCT column the 16-bit clamp is applied after the shift, where it limits to 2048.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic signed [HIGH_W-1:0] y;
      logic signed [HIGH_W-1:0] shifted;
      y = $signed(final_value[i]);
      shifted = y >>> 4;
      result[i] = y[15:0];
      if (y > HIGH_W'(32767)) begin
        result[i] = 16'sd32767;
      end
      if (y < -HIGH_W'(32768)) begin
        result[i] = -16'sd32768;
      end
      if (final_column) begin
        result[i] = shifted[15:0];
        if (final_kernel == KERNEL_DCT && shifted > HIGH_W'(2048)) begin
          result[i] = 16'sd2048;
        end
        if (final_kernel == KERNEL_DCT && shifted < -HIGH_W'(2048)) begin
          result[i] = -16'sd2048;
        end
        if (final_kernel == KERNEL_WHT) begin
          result[i] = y[15:0];
        end
      end
    end
  end

endmodule
