module window_max #(
  parameter int COUNT = 4,
  parameter int WIDTH = 10
) (
  input  logic [COUNT-1:0][WIDTH-1:0] value,
  output logic [WIDTH-1:0]            largest
);

  logic [COUNT-1:0] wins;

  // All pairs are compared at once and the winner is picked by a one-hot select,
  // so the depth is one comparator whatever the count. Ties go to the lowest index.
  always_comb begin
    for (int i = 0; i < COUNT; i++) begin
      wins[i] = 1'b1;
      for (int j = 0; j < COUNT; j++) begin
        if (j < i) begin
          wins[i] = wins[i] && value[i] > value[j];
        end else if (j > i) begin
          wins[i] = wins[i] && value[i] >= value[j];
        end
      end
    end
  end

  always_comb begin
    largest = '0;
    for (int i = 0; i < COUNT; i++) begin
      largest = largest | (wins[i] ? value[i] : '0);
    end
  end

endmodule
