// Two-entry stream buffer with a registered ready and a registered head.
module axis_skid #(
  parameter int WIDTH = 18,
  parameter bit HOLD  = 1'b0             // head keeps its last beat and resets to 0, for an output port
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [WIDTH-1:0] in_data,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic             accept,        // the port may take a beat in the next cycle

  output logic [WIDTH-1:0] head_data,
  output logic             head_valid,
  input  logic             pop
);

  logic [WIDTH-1:0] spare_data;
  logic             spare_valid;

  logic push;
  logic head_free;
  logic head_load;
  logic head_valid_next;
  logic spare_valid_next;

  assign push      = in_valid & in_ready;
  assign head_free = ~head_valid | pop;
  assign head_load = head_free & (~HOLD | spare_valid | push);

  // OCCUPANCY
  always_comb begin
    head_valid_next  = head_valid;
    spare_valid_next = spare_valid;
    if (head_free) begin
      head_valid_next  = spare_valid | push;
      spare_valid_next = spare_valid & push;
    end else if (push) begin
      spare_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
      in_ready    <= 1'b0;
    end else begin
      head_valid  <= head_valid_next;
      spare_valid <= spare_valid_next;
      in_ready    <= accept & ~(head_valid_next & spare_valid_next);
    end
  end

  // DATA
  // The spare entry loads on every ready cycle, so the port sees a single enable in front of it.
  always_ff @(posedge clk) begin
    if (in_ready) begin
      spare_data <= in_data;
    end
  end

  if (HOLD) begin : g_hold
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head_data <= '0;
      end else if (head_load) begin
        head_data <= spare_valid ? spare_data : in_data;
      end
    end
  end else begin : g_free
    always_ff @(posedge clk) begin
      if (head_load) begin
        head_data <= spare_valid ? spare_data : in_data;
      end
    end
  end

endmodule
