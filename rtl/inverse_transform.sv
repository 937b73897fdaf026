module inverse_transform
  import recon_pkg::*;
  import itx_pkg::*;
#(
  parameter int LANES = LANES_DEFAULT
) (
  input  logic clk,
  input  logic rst_n,

  input  logic txh_valid,
  output logic txh_ready,
  input  txhdr_t txh,

  input  logic coef_valid,
  output logic coef_ready,
  input  logic [COEFS_PER_BEAT-1:0][COEF_W-1:0] coef,

  output logic res_valid,
  input  logic res_ready,
  output logic [3:0][RES_W-1:0] res,

  output logic idle,
  output logic clk_en
);

  typedef enum logic [3:0] {
    S_IDLE,
    S_ZERO,
    S_ROW_LOAD,
    S_ROW_SCALE,
    S_ROW_SCALE_WAIT,
    S_ROW_RUN,
    S_ROW_RUN_WAIT,
    S_ROW_UNLOAD,
    S_ROW_FLUSH,
    S_COL_LOAD,
    S_COL_RUN,
    S_COL_RUN_WAIT,
    S_COL_UNLOAD,
    S_COL_FLUSH,
    S_SMALL
  } state_t;

  localparam int QUEUE_DEPTH = 16;
  localparam int OUTPUT_DEPTH = 4;

  state_t state;

  // block header
  txhdr_t header;
  logic [2:0] log2w;
  logic [2:0] log2h;
  logic [1:0] row_kernel;
  logic [1:0] col_kernel;
  logic flip_ud;
  logic flip_lr;
  logic rectangular;
  logic [1:0] row_shift;
  logic [6:0] width;
  logic [6:0] height;
  logic [6:0] row_batch;
  logic [6:0] col_batch;

  assign log2w = header.log2w_m2 + 3'd2;
  assign log2h = header.log2h_m2 + 3'd2;
  assign rectangular = log2w == log2h + 3'd1 || log2h == log2w + 3'd1;

  // header decode, registered with the header
  logic [1:0] next_row_shift;
  logic [1:0] next_row_kernel;
  logic [1:0] next_col_kernel;
  logic next_flip_ud;
  logic next_flip_lr;

  always_comb begin
    logic [3:0] area;
    area = {1'b0, txh.log2w_m2} + {1'b0, txh.log2h_m2} + 4'd4;
    if (txh.lossless) begin
      next_row_shift = 2'd0;
    end else if (area <= 4'd5) begin
      next_row_shift = 2'd0;
    end else if (area <= 4'd7 || area[0]) begin
      next_row_shift = 2'd1;
    end else begin
      next_row_shift = 2'd2;
    end
  end

  // one-dimensional kernels of each transform type: columns first in the AV1 names
  always_comb begin
    logic [1:0] row_kernel;
    logic [1:0] col_kernel;
    row_kernel = KERNEL_DCT;
    col_kernel = KERNEL_DCT;
    case (txh.tx_type)
      TX_ADST_DCT, TX_FLIPADST_DCT: col_kernel = KERNEL_ADST;
      TX_DCT_ADST, TX_DCT_FLIPADST: row_kernel = KERNEL_ADST;
      TX_ADST_ADST, TX_FLIPADST_FLIPADST, TX_ADST_FLIPADST, TX_FLIPADST_ADST: begin
        row_kernel = KERNEL_ADST;
        col_kernel = KERNEL_ADST;
      end
      TX_IDTX: begin
        row_kernel = KERNEL_IDENTITY;
        col_kernel = KERNEL_IDENTITY;
      end
      TX_V_DCT: row_kernel = KERNEL_IDENTITY;
      TX_H_DCT: col_kernel = KERNEL_IDENTITY;
      TX_V_ADST, TX_V_FLIPADST: begin
        row_kernel = KERNEL_IDENTITY;
        col_kernel = KERNEL_ADST;
      end
      TX_H_ADST, TX_H_FLIPADST: begin
        row_kernel = KERNEL_ADST;
        col_kernel = KERNEL_IDENTITY;
      end
      default: ;
    endcase
    if (txh.lossless) begin
      row_kernel = KERNEL_WHT;
      col_kernel = KERNEL_WHT;
    end
    next_row_kernel = row_kernel;
    next_col_kernel = col_kernel;
    next_flip_ud = txh.tx_type inside {TX_FLIPADST_DCT, TX_FLIPADST_ADST, TX_V_FLIPADST, TX_FLIPADST_FLIPADST};
    next_flip_lr = txh.tx_type inside {TX_DCT_FLIPADST, TX_ADST_FLIPADST, TX_H_FLIPADST, TX_FLIPADST_FLIPADST};
  end

  always_ff @(posedge clk) begin
    if (state == S_IDLE) begin
      width <= 7'd1 << (txh.log2w_m2 + 3'd2);
      height <= 7'd1 << (txh.log2h_m2 + 3'd2);
      row_batch <= 7'd64 >> (txh.log2w_m2 + 3'd2);
      col_batch <= 7'd64 >> (txh.log2h_m2 + 3'd2);
      row_shift <= next_row_shift;
      row_kernel <= next_row_kernel;
      col_kernel <= next_col_kernel;
      flip_ud <= next_flip_ud;
      flip_lr <= next_flip_lr;
    end
  end

  // four-point path of 4x4 blocks
  logic small_row_issue;
  logic small_column_issue;
  logic [2:0] small_rows_issued;
  logic [2:0] small_rows_done;
  logic small_row_written;
  logic [2:0] small_columns_issued;
  logic [3:0] small_valid;
  logic [3:0] small_column;
  logic [3:0][1:0] small_row_index;
  logic [3:0] small_flip;
  logic [1:0] small_operand_kernel;
  logic small_operand_column;
  logic [3:0][VALUE_W-1:0] small_operand;
  logic [3:0][15:0] small_result;
  logic [3:0][VALUE_W-1:0] small_rounded;
  logic [3:0][3:0][15:0] small_store;
  logic [2:0] small_columns_in_flight;
  logic [1:0] small_position;
  logic [1:0] small_read_column;

  // coefficient queue
  logic [QUEUE_DEPTH-1:0][COEF_W-1:0] queue;
  logic [3:0][COEF_W-1:0] queue_head;
  logic [3:0] queue_write;
  logic [1:0] queue_read;
  logic [4:0] queue_count;
  logic [10:0] coef_remaining;
  logic coef_take;
  logic coefficients_left;
  logic queue_space;
  logic [QUEUE_DEPTH-1:0] write_window;
  logic [4:0] next_queue_count;
  logic [3:0] next_queue_write;
  logic queue_pop;
  logic [2:0] push_count;

  // The ready flags and the entries of the next beat are registered, so that each queue entry's write
  // enable is coef_valid and two registers.
  assign coef_ready = coefficients_left & queue_space;
  assign coef_take = coef_valid & coef_ready;
  assign push_count = coef_remaining < 11'd7 ? coef_remaining[2:0] : 3'd7;
  assign next_queue_count = queue_count - (queue_pop ? 5'd4 : 5'd0) + (coef_take ? 5'(push_count) : 5'd0);
  assign next_queue_write = queue_write + (coef_take ? 4'(push_count) : 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coefficients_left <= 1'b0;
      queue_space <= 1'b1;
      write_window <= QUEUE_DEPTH'((1 << COEFS_PER_BEAT) - 1);
    end else begin
      if (coef_take) begin
        coefficients_left <= coef_remaining > 11'(COEFS_PER_BEAT);
      end
      if (state == S_IDLE && txh_valid) begin
        coefficients_left <= txh.coef_rows != '0;
      end
      queue_space <= next_queue_count <= 5'(QUEUE_DEPTH - COEFS_PER_BEAT);
      for (int e = 0; e < QUEUE_DEPTH; e++) begin
        write_window[e] <= 4'(4'(e) - next_queue_write) < 4'(COEFS_PER_BEAT);
      end
    end
  end

  // A beat is written whole at the write pointer, padding included, because at least seven
  // entries are free whenever a beat is taken. Reads take four entries at a time.
  always_ff @(posedge clk) begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      logic [3:0] lane;
      lane = 4'(e) - queue_write;
      if (coef_take && write_window[e]) begin
        queue[e] <= coef[lane[2:0]];
      end
    end
  end

  assign queue_head = queue[4 * queue_read +: 4];

  // batch counters
  logic [6:0] batch_base;
  logic [5:0] batch_size;
  logic [5:0] step_transform;
  logic [6:2] step_group;
  logic [6:0] step_element;
  logic last_element;
  logic last_step;
  logic [6:0] rows_left;
  logic [6:0] columns_left;
  logic [10:0] zero_count;
  logic [6:0] rows_after;
  logic [6:0] columns_after;

  // elements are stepped in groups of four
  assign step_element = {step_group, 2'b00};

  assign rows_left = 7'(header.coef_rows) - batch_base;
  assign columns_left = width - batch_base;

  // rows and columns left after the current batch, registered for the flush states, which last
  // at least two cycles
  always_ff @(posedge clk) begin
    rows_after <= rows_left - 7'(batch_size);
    columns_after <= columns_left - 7'(batch_size);
  end
  assign last_element = state == S_COL_UNLOAD || state == S_COL_LOAD ? step_element == height - 7'd4 : step_element == width - 7'd4;
  assign last_step = last_element && step_transform == batch_size - 6'd1;

  // engine
  logic load_valid;
  logic [5:0] load_transform;
  logic [5:2] load_group;
  logic [5:0] load_element;
  logic [3:0][VALUE_W-1:0] load_value;
  logic run_start;
  logic run_scale;
  logic run_busy;
  logic [3:0][VALUE_W-1:0] read_value;
  logic [3:0] read_negate;
  logic engine_quad;
  logic small_operand_quad;
  logic [3:0][VALUE_W-1:0] engine_quad_operand;
  logic column_pass;
  logic [2:0] pass_log2n;
  logic [1:0] pass_kernel;

  assign load_element = {load_group, 2'b00};
  assign column_pass = state inside {S_COL_LOAD, S_COL_RUN, S_COL_RUN_WAIT, S_COL_UNLOAD, S_COL_FLUSH};

  // The engine sees the pass one cycle late. A pass changes at least a cycle before its
  // first load reaches the engine.
  logic pass_wide;
  logic pass_scale;

  always_ff @(posedge clk) begin
    pass_log2n <= column_pass ? log2h : log2w;
    pass_kernel <= column_pass ? col_kernel : row_kernel;
    pass_wide <= header.bd10 & ~column_pass;
    pass_scale <= state == S_ROW_SCALE;
  end

  itx_engine u_engine (
    .clk(clk),
    .rst_n(rst_n),
    .log2n(pass_log2n),
    .kernel(pass_kernel),
    .wide_range(pass_wide),
    .load_valid(load_valid),
    .load_transform(load_transform),
    .load_element(load_element),
    .load_value(load_value),
    .run_start(run_start),
    .run_scale(run_scale),
    .run_transforms(batch_size),
    .run_busy(run_busy),
    .read_transform(step_transform),
    .read_element(6'(flip_ud && state == S_COL_UNLOAD ? height - 7'd4 - step_element : step_element)),
    .read_reverse(flip_ud && state == S_COL_UNLOAD),
    .read_value(read_value),
    .read_negate(read_negate),
    .quad_issued(engine_quad),
    .quad_operand(engine_quad_operand),
    .quad_result(small_rounded)
  );

  // row loads from the queue; the row input is clamped to bd + 8 bits
  logic row_load_ready;
  logic row_load;

  assign row_load_ready = step_element >= 7'd32 || queue_count >= 5'd4;
  assign row_load = state == S_ROW_LOAD && row_load_ready;
  assign queue_pop = row_load && step_element < 7'd32 || small_row_issue;

  // transpose store: row r, column c at store r mod 4, word {r / 4, c / 4}, lane c mod 4
  logic [3:0] store_request;
  logic store_write;
  logic [7:0] store_address;
  logic [63:0] store_write_data;
  logic [3:0][63:0] store_read_data;

  for (genvar s = 0; s < 4; s++) begin : g_store
    sram_256x64 u_transpose (
      .clk(clk),
      .req(store_request[s]),
      .write(store_write),
      .addr(store_address),
      .wdata(store_write_data),
      .rdata(store_read_data[s])
    );
  end

  // output queue
  logic [OUTPUT_DEPTH-1:0][3:0][RES_W-1:0] output_queue;
  logic [2:0] output_count;
  logic [1:0] output_head;
  logic [1:0] output_tail;
  logic output_push;
  logic output_pop;
  logic [3:0][RES_W-1:0] output_value;
  logic column_space;
  logic [2:0] output_inflight;
  logic zero_push;

  assign zero_push = state == S_ZERO && output_count < 3'(OUTPUT_DEPTH) && small_columns_in_flight == '0;

  // unload pipeline: engine read data two cycles after the request, row-pass store writes a cycle later
  // The last stage carries row writes only, with their row, so a row flush ends before it drains.
  // A column pass then reads the store a cycle after that last write.
  logic [2:0] unload_valid;
  logic [6:0] unload_row;
  logic [2:0][5:0] unload_transform;
  logic [2:0][5:2] unload_element;
  logic unload_request;
  logic [3:0][VALUE_W-1:0] row_value;

  assign unload_request = state == S_ROW_UNLOAD || state == S_COL_UNLOAD && column_space;

  assign output_inflight = 3'(unload_valid[0] & column_pass) + 3'(unload_valid[1] & column_pass);
  assign column_space = output_count + output_inflight < 3'(OUTPUT_DEPTH) && small_columns_in_flight == '0;
  assign output_pop = res_valid & res_ready;
  assign res_valid = output_count != '0;
  assign res = output_queue[output_head];

  // column gather pipeline: store data four cycles after the request
  logic [3:0] gather_valid;
  logic [3:0][5:0] gather_transform;
  logic [3:0][5:2] gather_element;
  logic [3:0][1:0] gather_lane;
  logic [3:0][3:0] gather_zero;
  logic [6:0] gather_position;
  logic [6:0] gather_column;

  assign gather_position = header.left_to_right ? batch_base + 7'(step_transform) : width - 7'd1 - batch_base - 7'(step_transform);
  assign gather_column = flip_lr ? width - 7'd1 - gather_position : gather_position;

  always_comb begin
    logic signed [VALUE_W-1:0] value;
    logic signed [VALUE_W-1:0] rounded;
    logic negate;
    output_push = 1'b0;
    output_value = '0;
    value = '0;
    rounded = '0;
    negate = 1'b0;
    if (zero_push) begin
      output_push = 1'b1;
    end
    if (small_valid[3] && small_column[3]) begin
      output_push = 1'b1;
      for (int i = 0; i < 4; i++) begin
        output_value[i] = small_result[small_flip[3] ? 3 - i : i];
      end
    end
    // A negated output arrives complemented, and the one that completes it joins the rounding.
    // Lossless blocks are 4x4, so the engine's columns always take the shift by 4.
    if (unload_valid[1] && column_pass) begin
      output_push = 1'b1;
      for (int i = 0; i < 4; i++) begin
        value = $signed(read_value[i]);
        negate = read_negate[i];
        rounded = VALUE_W'(add_select(acc_t'(value), acc_t'(8), negate));
        output_value[i] = rounded[RES_W+3:4];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (output_push) begin
      output_queue[output_tail] <= output_value;
    end
  end

  // four-point path
  assign small_row_issue = state == S_SMALL && small_rows_issued < 3'(header.coef_rows) && queue_count >= 5'd4;
  // the first column may issue while the last row is written, taking that row from the pipeline
  assign small_row_written = small_valid[3] && !small_column[3];
  assign small_column_issue = state == S_SMALL && small_rows_done + 3'(small_row_written) == 3'(header.coef_rows)
    && !small_columns_issued[2]
    && 4'(small_columns_in_flight) + 4'(output_count) < 4'(OUTPUT_DEPTH);
  assign small_position = header.left_to_right ? small_columns_issued[1:0] : 2'd3 - small_columns_issued[1:0];
  assign small_read_column = flip_lr ? 2'd3 - small_position : small_position;

  itx_four_point u_four_point (
    .clk(clk),
    .rst_n(rst_n),
    .valid(small_valid[0] | small_operand_quad),
    .kernel(small_operand_kernel),
    .column_pass(small_operand_column),
    .operand(small_operand),
    .rounded(small_rounded),
    .result(small_result)
  );

  // The engine's ADST4 operands never meet a 4x4 block, whose columns have all entered the pipeline
  // before the engine's first load.
  always_ff @(posedge clk) begin
    if (engine_quad) begin
      small_operand_kernel <= KERNEL_ADST;
      small_operand_column <= 1'b0;
      small_operand <= engine_quad_operand;
    end else if (small_row_issue) begin
      small_operand_kernel <= row_kernel;
      small_operand_column <= 1'b0;
      for (int i = 0; i < 4; i++) begin
        logic signed [COEF_W-1:0] value;
        value = queue_head[i];
        if (!header.bd10 && value > 18'sd32767) begin
          value = 18'sd32767;
        end
        if (!header.bd10 && value < -18'sd32768) begin
          value = -18'sd32768;
        end
        small_operand[i] <= VALUE_W'(value);
      end
    end else begin
      small_operand_kernel <= col_kernel;
      small_operand_column <= 1'b1;
      for (int i = 0; i < 4; i++) begin
        small_operand[i] <= VALUE_W'($signed(small_store[i][small_read_column]));
        if (small_row_written && small_row_index[3] == 2'(i)) begin
          small_operand[i] <= VALUE_W'($signed(small_result[small_read_column]));
        end
      end
    end
    small_row_index <= {small_row_index[2:0], small_rows_issued[1:0]};
    small_flip <= {small_flip[2:0], flip_ud};

    // rows without coefficients stay zero; the columns of the block before have all been read by now
    if (state == S_IDLE && txh_valid) begin
      small_store <= '0;
    end
    if (small_valid[3] && !small_column[3]) begin
      small_store[small_row_index[3]] <= small_result;
    end
  end

  // control state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
      queue_count <= '0;
      queue_write <= '0;
      queue_read <= '0;
      coef_remaining <= '0;
      output_count <= '0;
      output_head <= '0;
      output_tail <= '0;
      unload_valid <= '0;
      gather_valid <= '0;
      load_valid <= 1'b0;
      run_start <= 1'b0;
      store_request <= '0;
      small_valid <= '0;
      small_operand_quad <= 1'b0;
      small_column <= '0;
      small_rows_issued <= '0;
      small_rows_done <= '0;
      small_columns_issued <= '0;
      small_columns_in_flight <= '0;
    end else begin
      small_valid <= {small_valid[2:0], small_row_issue | small_column_issue};
      small_operand_quad <= engine_quad;
      small_column <= {small_column[2:0], small_column_issue};
      if (small_row_issue) begin
        small_rows_issued <= small_rows_issued + 3'd1;
      end
      if (small_column_issue) begin
        small_columns_issued <= small_columns_issued + 3'd1;
      end
      if (small_valid[3] && !small_column[3]) begin
        small_rows_done <= small_rows_done + 3'd1;
      end
      small_columns_in_flight <= small_columns_in_flight + 3'(small_column_issue) - 3'(small_valid[3] & small_column[3]);

      queue_count <= next_queue_count;
      queue_write <= next_queue_write;
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      if (coef_take) begin
        coef_remaining <= coef_remaining - 11'(push_count);
      end
      output_count <= output_count + 3'(output_push) - 3'(output_pop);
      if (output_push) begin
        output_tail <= output_tail + 2'd1;
      end
      if (output_pop) begin
        output_head <= output_head + 2'd1;
      end
      unload_valid <= {unload_valid[1] & ~column_pass, unload_valid[0], unload_request};
      gather_valid <= {gather_valid[2:0], state == S_COL_LOAD};
      load_valid <= row_load || gather_valid[3];
      run_start <= 1'b0;
      store_request <= '0;

      if (unload_valid[2]) begin
        store_request[unload_row[1:0]] <= 1'b1;
      end
      if (state == S_COL_LOAD && step_element < 7'd32 && 7'(step_element) < 7'(header.coef_rows)) begin
        store_request <= 4'b1111;
      end

      case (state)
        S_IDLE: begin
          small_rows_issued <= '0;
          small_rows_done <= '0;
          small_columns_issued <= '0;
          if (txh_valid) begin
            coef_remaining <= 11'(txh.coef_rows) << (txh.log2w_m2 >= 3'd3 ? 3'd5 : txh.log2w_m2 + 3'd2);
            if (txh.coef_rows == '0) begin
              state <= S_ZERO;
            end else if (txh.log2w_m2 == 3'd0 && txh.log2h_m2 == 3'd0) begin
              state <= S_SMALL;
            end else begin
              state <= S_ROW_LOAD;
            end
          end
        end
        S_SMALL: begin
          if (small_column_issue && small_columns_issued == 3'd3) begin
            state <= S_IDLE;
          end
        end
        S_ZERO: begin
          if (zero_push && zero_count == (11'd1 << ({1'b0, log2w} + {1'b0, log2h} - 4'd2)) - 11'd1) begin
            state <= S_IDLE;
          end
        end
        S_ROW_LOAD: begin
          if (row_load && last_step) begin
            state <= rectangular ? S_ROW_SCALE : S_ROW_RUN;
          end
        end
        S_ROW_SCALE: begin
          if (!load_valid) begin
            run_start <= 1'b1;
            state <= S_ROW_SCALE_WAIT;
          end
        end
        S_ROW_SCALE_WAIT: begin
          if (!run_start && !run_busy) begin
            state <= S_ROW_RUN;
          end
        end
        S_ROW_RUN: begin
          if (!load_valid) begin
            run_start <= 1'b1;
            state <= S_ROW_RUN_WAIT;
          end
        end
        S_ROW_RUN_WAIT: begin
          if (!run_start && !run_busy) begin
            state <= S_ROW_UNLOAD;
          end
        end
        S_ROW_UNLOAD: begin
          if (last_step) begin
            state <= S_ROW_FLUSH;
          end
        end
        S_ROW_FLUSH: begin
          if (unload_valid[1:0] == '0) begin
            if (rows_after == '0) begin
              state <= S_COL_LOAD;
            end else begin
              state <= S_ROW_LOAD;
            end
          end
        end
        S_COL_LOAD: begin
          if (last_step) begin
            state <= S_COL_RUN;
          end
        end
        S_COL_RUN: begin
          if (gather_valid == '0 && !load_valid) begin
            run_start <= 1'b1;
            state <= S_COL_RUN_WAIT;
          end
        end
        S_COL_RUN_WAIT: begin
          if (!run_start && !run_busy) begin
            state <= S_COL_UNLOAD;
          end
        end
        S_COL_UNLOAD: begin
          if (unload_request && last_step) begin
            state <= S_COL_FLUSH;
          end
        end
        S_COL_FLUSH: begin
          if (unload_valid == '0) begin
            if (columns_after == '0) begin
              state <= S_IDLE;
            end else begin
              state <= S_COL_LOAD;
            end
          end
        end
        default: state <= S_IDLE;
      endcase
    end
  end

  assign run_scale = pass_scale;

  // batch and step counters
  always_ff @(posedge clk) begin
    logic step;
    step = row_load || state == S_ROW_UNLOAD || state == S_COL_LOAD || state == S_COL_UNLOAD && unload_request;
    if (step) begin
      if (last_element) begin
        step_group <= '0;
        step_transform <= step_transform + 6'd1;
      end else begin
        step_group <= step_group + 5'd1;
      end
    end
    if (state == S_ROW_RUN_WAIT || state == S_COL_RUN_WAIT) begin
      step_group <= '0;
      step_transform <= '0;
    end
    case (state)
      S_IDLE: begin
        header <= txh;
        batch_base <= '0;
        step_group <= '0;
        step_transform <= '0;
        zero_count <= '0;
        batch_size <= 6'(7'd64 >> (txh.log2w_m2 + 3'd2));
        if (7'(txh.coef_rows) < 7'd64 >> (txh.log2w_m2 + 3'd2)) begin
          batch_size <= 6'(txh.coef_rows);
        end
      end
      S_ZERO: begin
        if (zero_push) begin
          zero_count <= zero_count + 11'd1;
        end
      end
      S_ROW_FLUSH: begin
        step_group <= '0;
        step_transform <= '0;
        if (unload_valid[1:0] == '0) begin
          if (rows_after == '0) begin
            batch_base <= '0;
            batch_size <= 6'(col_batch < width ? col_batch : width);
          end else begin
            batch_base <= batch_base + 7'(batch_size);
            batch_size <= 6'(rows_after < row_batch ? rows_after : row_batch);
          end
        end
      end
      S_COL_FLUSH: begin
        step_group <= '0;
        step_transform <= '0;
        if (unload_valid == '0) begin
          batch_base <= batch_base + 7'(batch_size);
          batch_size <= 6'(columns_after < col_batch ? columns_after : col_batch);
        end
      end
      default: ;
    endcase
  end

  // datapath registers
  always_ff @(posedge clk) begin
    unload_transform <= {unload_transform[1:0], step_transform};
    unload_element <= {unload_element[1:0], step_element[5:2]};
    unload_row <= batch_base + 7'(unload_transform[1]);
    gather_transform <= {gather_transform[2:0], step_transform};
    gather_element <= {gather_element[2:0], step_element[5:2]};
    gather_lane <= {gather_lane[2:0], gather_column[1:0]};
    for (int s = 0; s < 4; s++) begin
      gather_zero[0][s] <= step_element + 7'(s) >= 7'(header.coef_rows) || step_element >= 7'd32;
    end
    for (int k = 1; k < 4; k++) begin
      gather_zero[k] <= gather_zero[k - 1];
    end

    if (row_load) begin
      load_transform <= step_transform;
      load_group <= step_element[5:2];
      for (int i = 0; i < 4; i++) begin
        logic signed [COEF_W-1:0] value;
        value = step_element < 7'd32 ? queue_head[i] : '0;
        if (!header.bd10 && value > 18'sd32767) begin
          value = 18'sd32767;
        end
        if (!header.bd10 && value < -18'sd32768) begin
          value = -18'sd32768;
        end
        load_value[i] <= VALUE_W'(value);
      end
    end else begin
      load_transform <= gather_transform[3];
      load_group <= gather_element[3];
      for (int i = 0; i < 4; i++) begin
        logic [15:0] lane_value;
        lane_value = store_read_data[i][16 * gather_lane[3] +: 16];
        load_value[i] <= gather_zero[3][i] ? '0 : VALUE_W'($signed(lane_value));
      end
    end

    if (state == S_COL_LOAD) begin
      store_write <= 1'b0;
      store_address <= {1'b0, step_element[4:2], gather_column[5:2]};
    end
    // rounding of the row shift (the offset 1 << (row_shift - 1) equals row_shift), with the one that
    // completes a negated output
    if (unload_valid[1]) begin
      for (int i = 0; i < 4; i++) begin
        row_value[i] <= VALUE_W'(add_select(acc_t'($signed(read_value[i])), acc_t'(row_shift), read_negate[i]));
      end
    end

    if (unload_valid[2]) begin
      store_write <= 1'b1;
      store_address <= {1'b0, unload_row[4:2], unload_element[2]};
      for (int i = 0; i < 4; i++) begin
        logic signed [VALUE_W-1:0] value;
        value = $signed(row_value[i]) >>> row_shift;
        if (value > 20'sd32767) begin
          value = 20'sd32767;
        end
        if (value < -20'sd32768) begin
          value = -20'sd32768;
        end
        store_write_data[16 * i +: 16] <= value[15:0];
      end
    end
  end

  assign txh_ready = state == S_IDLE;
  assign idle = state == S_IDLE && output_count == '0 && small_valid == '0;
  assign clk_en = ~idle | txh_valid | coef_valid;

endmodule
