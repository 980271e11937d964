module lathe_edge_check #(
  parameter int    WIDTH = 1,
  parameter string NAME = "value"
) (
  input logic             clk,
  input logic [WIDTH-1:0] value
);

  // Read both samples as the edge arrives, before the registers of that edge
  // update, to stay clear of races in a simulation without delays. The value
  // read at a rising edge is then the one held since the falling edge.
  logic [WIDTH-1:0] high_value;
  realtime          fall_time;
  bit               armed = 1'b0;
  int               failures = 0;
  int               checked = 0;

  always @(negedge clk) begin
    high_value = value;
    fall_time = $realtime;
    armed = 1'b1;
  end

  always @(posedge clk) begin
    if (armed) begin
      checked++;
    end

    if (armed && value !== high_value) begin
      failures++;
      if (failures <= 5) begin
        for (int b = 0; b < WIDTH; b++) begin
          if (value[b] !== high_value[b]) begin
            $display("EDGE FAIL %m: %s bit %0d changed from %b to %b after the falling edge at %0.3f ns",
                     NAME, b, high_value[b], value[b], fall_time);
            break;
          end
        end
      end
    end
    armed = 1'b0;
  end

  final begin
    if (failures > 0) begin
      $display("EDGE FAIL %m: %s changed between edges %0d times", NAME, failures);
    end else if (checked > 0) begin
      $display("EDGE PASS %m: %s over %0d cycles", NAME, checked);
    end
  end

endmodule
