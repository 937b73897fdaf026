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
  localparam int POINTER_W = (RING > 1) ? $clog2(RING) : 1;

  // out_ready can come late in the cycle, so each register that depends on it
  // is given its next value for both outcomes and a last select on out_ready
  logic push;
  logic ring_valid;
  logic [WIDTH-1:0] ring_data;
  logic ring_push_if_ready;
  logic ring_push_if_held;
  logic ring_pop_if_ready;
  logic ring_pop_if_held;
  logic ring_push;
  logic ring_pop;

  assign push = in_valid & in_ready;
  assign ring_push = out_ready ? ring_push_if_ready : ring_push_if_held;
  assign ring_pop = out_ready ? ring_pop_if_ready : ring_pop_if_held;

  // occupancy
  logic [COUNT_W-1:0] count_held;
  logic [COUNT_W-1:0] count_taken;
  logic [COUNT_W-1:0] count_if_ready;
  logic room_if_ready;
  logic room_if_held;

  assign count_held = push ? count + 1'b1 : count;
  assign count_taken = push ? count : count - 1'b1;
  assign count_if_ready = out_valid ? count_taken : count_held;
  assign room_if_ready = count_if_ready != COUNT_W'(DEPTH);
  assign room_if_held = count_held != COUNT_W'(DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      in_ready <= 1'b1;
    end else begin
      count <= out_ready ? count_if_ready : count_held;
      in_ready <= out_ready ? room_if_ready : room_if_held;
    end
  end

  // ring
  logic [WIDTH-1:0] storage [RING];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W-1:0] write_pointer_step;
  logic [POINTER_W-1:0] read_pointer_step;

  assign ring_data = storage[read_pointer];
  assign write_pointer_step = (write_pointer == POINTER_W'(RING - 1)) ? '0 : write_pointer + 1'b1;
  assign read_pointer_step = (read_pointer == POINTER_W'(RING - 1)) ? '0 : read_pointer + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (ring_push) begin
        write_pointer <= write_pointer_step;
      end
      if (ring_pop) begin
        read_pointer <= read_pointer_step;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ring_push) begin
      storage[write_pointer] <= in_data;
    end
  end

  generate
    if (OUTPUT_REGISTER) begin : g_output_register
      logic [WIDTH-1:0] out_data_next;
      logic load_if_ready;
      logic load_if_held;
      logic load;

      // the ring is empty exactly when the count is at most the output register
      // an entry goes around the ring only if the output register keeps its own
      assign ring_valid = count > COUNT_W'(out_valid);
      assign ring_push_if_ready = push & ring_valid;
      assign ring_push_if_held = push & (ring_valid | out_valid);
      assign ring_pop_if_ready = ring_valid;
      assign ring_pop_if_held = ring_valid & ~out_valid;

      assign out_data_next = ring_valid ? ring_data : in_data;
      assign load_if_ready = ring_valid | push;
      assign load_if_held = ~out_valid & (ring_valid | push);
      assign load = out_ready ? load_if_ready : load_if_held;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          out_valid <= 1'b0;
        end else begin
          out_valid <= out_ready ? load_if_ready : (out_valid | load_if_ready);
        end
      end

      if (RESET_OUTPUT) begin : g_reset_data
        // for tile outputs, which must be known from reset on
        logic [WIDTH-1:0] data_if_ready;
        logic [WIDTH-1:0] data_if_held;

        assign data_if_ready = !rst_n ? '0 : (load_if_ready ? out_data_next : out_data);
        assign data_if_held = !rst_n ? '0 : (load_if_held ? out_data_next : out_data);

        always_ff @(posedge clk) begin
          out_data <= out_ready ? data_if_ready : data_if_held;
        end
      end else begin : g_data
        always_ff @(posedge clk) begin
          if (load) begin
            out_data <= out_data_next;
          end
        end
      end
    end else begin : g_ring_output
      assign ring_valid = out_valid;
      assign ring_push_if_ready = push;
      assign ring_push_if_held = push;
      assign ring_pop_if_ready = out_valid;
      assign ring_pop_if_held = 1'b0;
      assign out_data = ring_data;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          out_valid <= 1'b0;
        end else begin
          out_valid <= out_ready ? (count_if_ready != '0) : (count_held != '0);
        end
      end
    end
  endgenerate

endmodule
