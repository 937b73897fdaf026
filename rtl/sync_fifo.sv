module sync_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2,
  parameter bit OUTPUT_REGISTER = 1'b0,
  parameter bit RESET_OUTPUT = 1'b0
) (
  input  logic clk,
  input  logic rst_n,

  input  logic in_valid,
  output logic in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic out_valid,
  input  logic out_ready,
  output logic [WIDTH-1:0] out_data,

  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int COUNT_W = $clog2(DEPTH + 1);

  // with an output register, the ring holds the entries behind it
  localparam int RING = OUTPUT_REGISTER ? DEPTH - 1 : DEPTH;

  // in_valid and out_ready can both come late in the cycle, so occupancy is kept
  // as a thermometer and the ring pointers as one-hot words, which keeps the logic
  // between either handshake input and a register to a few gates
  logic push;
  logic pop;
  logic ring_valid;
  logic ring_push;
  logic ring_pop;
  logic [WIDTH-1:0] ring_data;

  assign push = in_valid & in_ready;
  assign pop = out_valid & out_ready;

  // occupancy, bit k set while more than k entries are held
  logic [DEPTH-1:0] fill;
  logic [DEPTH-1:0] fill_up;
  logic [DEPTH-1:0] fill_down;
  logic [DEPTH-1:0] fill_next;

  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      fill_up[k] = (k == 0) ? 1'b1 : fill[(k + DEPTH - 1) % DEPTH];
      fill_down[k] = (k == DEPTH - 1) ? 1'b0 : fill[(k + 1) % DEPTH];
    end
    if (pop) begin
      fill_next = push ? fill : fill_down;
    end else begin
      fill_next = push ? fill_up : fill;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= '0;
      in_ready <= 1'b1;
    end else begin
      fill <= fill_next;
      in_ready <= ~fill_next[DEPTH-1];
    end
  end

  assign out_valid = fill[0];

  always_comb begin
    count = '0;
    for (int k = 0; k < DEPTH; k++) begin
      count = count + COUNT_W'(fill[k]);
    end
  end

  // ring
  logic [WIDTH-1:0] storage [RING];
  logic [RING-1:0] write_select;
  logic [RING-1:0] read_select;

  always_comb begin
    ring_data = '0;
    for (int k = 0; k < RING; k++) begin
      ring_data = ring_data | (storage[k] & {WIDTH{read_select[k]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= RING'(1);
      read_select <= RING'(1);
    end else begin
      for (int k = 0; k < RING; k++) begin
        if (ring_push) begin
          write_select[k] <= write_select[(k + RING - 1) % RING];
        end
        if (ring_pop) begin
          read_select[k] <= read_select[(k + RING - 1) % RING];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < RING; k++) begin
      if (ring_push & write_select[k]) begin
        storage[k] <= in_data;
      end
    end
  end

  generate
    if (OUTPUT_REGISTER) begin : g_output_register
      logic advance;

      // the output register holds the first entry, so the ring holds any second one
      // and takes a pushed entry only while the output register keeps its own
      assign ring_valid = fill[1];
      assign advance = ~out_valid | out_ready;
      assign ring_push = push & (ring_valid | ~advance);
      assign ring_pop = advance & ring_valid;

      // for tile outputs, which must be known from reset on
      always_ff @(posedge clk) begin
        if (RESET_OUTPUT & !rst_n) begin
          out_data <= '0;
        end else if (advance & (ring_valid | push)) begin
          out_data <= ring_valid ? ring_data : in_data;
        end
      end
    end else begin : g_ring_output
      assign ring_valid = out_valid;
      assign ring_push = push;
      assign ring_pop = pop;
      assign out_data = ring_data;
    end
  endgenerate

endmodule
