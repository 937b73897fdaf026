module pred_cfl_write
  import recon_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic cfl_valid,
  output logic cfl_ready,
  input  cfl_wr_t cfl_wr,
  input  logic drain,
  input  logic freeze,
  output logic drained,
  output logic pending,
  output logic request,
  output logic request_write,
  output logic [5:0] request_address,
  output logic [15:0][12:0] request_data,
  output logic [15:0] request_mask
);

  // input queue, shifting so that its head is a register

  localparam int DEPTH = 4;

  cfl_wr_t [DEPTH-1:0] queue;
  logic [DEPTH-1:0] filled;
  logic push;
  logic pop;
  logic queue_valid;
  cfl_wr_t head;

  assign push = cfl_valid & cfl_ready;
  assign queue_valid = filled[0];
  assign head = queue[0];

  // An entry takes the one above it while that is filled, else the new
  // transfer, so that only the enables see pop. An entry left empty by a pop
  // may take a stale transfer, which is never read.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      logic next_filled;
      logic first_free;

      next_filled = (i < DEPTH - 1) ? filled[(i + 1) % DEPTH] : 1'b0;
      first_free = ~filled[i] & ((i == 0) ? 1'b1 : filled[(i + DEPTH - 1) % DEPTH]);
      if (pop || (push && first_free)) begin
        queue[i] <= next_filled ? queue[(i + 1) % DEPTH] : cfl_wr;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled <= '0;
      cfl_ready <= 1'b0;
    end else begin
      if (push & ~pop) begin
        filled <= {filled[DEPTH-2:0], 1'b1};
      end else if (pop & ~push) begin
        filled <= {1'b0, filled[DEPTH-1:1]};
      end
      cfl_ready <= ~(push ? (pop ? filled[DEPTH-1] : filled[DEPTH-2]) : filled[DEPTH-1] & ~pop);
    end
  end

  // transfers to one word are merged until the address changes, the word is
  // complete, the queue has been empty for three cycles or a CfL block waits

  localparam logic [1:0] STATE_EMPTY = 2'd0;
  localparam logic [1:0] STATE_OPEN = 2'd1;
  localparam logic [1:0] STATE_READ = 2'd2;

  logic [1:0] state;
  logic [5:0] word_address;
  logic [15:0][12:0] word_data;
  logic [15:0] word_mask;
  logic [1:0] idle_cycles;
  logic [1:0] wait_cycles;
  logic [5:0] head_address;
  logic same_word;
  logic complete;
  logic flush;
  logic merge;
  logic load;
  logic issue_write;
  logic issue_read;
  logic finish_read;

  assign head_address = {head.x, head.y[4]};
  assign same_word = (state == STATE_OPEN) & (head_address == word_address);
  assign flush = (state == STATE_OPEN) & ~freeze
               & (complete | (queue_valid & ~same_word) | (~queue_valid & ((idle_cycles == 2'd3) | drain)));

  assign issue_write = flush & complete;
  assign issue_read = flush & ~complete;
  assign finish_read = (state == STATE_READ) & (wait_cycles == 2'd2);

  // a new word is opened only from the empty state, which keeps the queue
  // shift independent of the flush decision
  assign merge = queue_valid & same_word & ~complete;
  assign load = queue_valid & (state == STATE_EMPTY);
  assign pop = merge | load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_EMPTY;
      idle_cycles <= 2'd0;
      wait_cycles <= 2'd0;
    end else begin
      if (load) begin
        state <= STATE_OPEN;
      end else if (issue_read) begin
        state <= STATE_READ;
      end else if (issue_write | finish_read) begin
        state <= STATE_EMPTY;
      end

      if (pop) begin
        idle_cycles <= 2'd0;
      end else if (idle_cycles != 2'd3) begin
        idle_cycles <= idle_cycles + 2'd1;
      end

      if (issue_read) begin
        wait_cycles <= 2'd0;
      end else if (state == STATE_READ) begin
        wait_cycles <= wait_cycles + 2'd1;
      end
    end
  end

  // the word is complete when its last two slots arrive, kept in a flop
  logic [15:0] arriving;
  logic [15:0] mask_next;

  always_comb begin
    arriving = '0;
    arriving[{head.y[3:1], 1'b0}] = 1'b1;
    arriving[{head.y[3:1], 1'b1}] = 1'b1;
    mask_next = load ? arriving : (word_mask | arriving);
  end

  always_ff @(posedge clk) begin
    if (load | merge) begin
      word_mask <= mask_next;
      complete <= &mask_next;
      word_data[{head.y[3:1], 1'b0}] <= head.value[0][12:0];
      word_data[{head.y[3:1], 1'b1}] <= head.value[1][12:0];
    end
    if (load) begin
      word_address <= head_address;
    end
  end

  // a read reaches the wrapper a cycle after it is issued here and its data
  // three cycles later, when finish_read issues the merged write
  assign request = issue_write | issue_read | finish_read;
  assign request_write = issue_write | finish_read;
  assign request_address = word_address;
  assign request_data = word_data;
  assign request_mask = word_mask;

  assign drained = ~queue_valid & (state == STATE_EMPTY) & ~cfl_valid;
  assign pending = queue_valid | (state != STATE_EMPTY);

endmodule
