// Stack of a set group

module ssu_stack_map (
  input  logic [4:0] group,
  input  logic [7:0] retired,
  output logic [2:0] stack
);

  logic [2:0] step;
  logic [2:0] candidate;
  logic       found;

  assign step = {group[4:3], 1'b1};

  // Take the first stack in the group's order that is not retired
  always_comb begin
    stack = group[2:0];
    found = 1'b0;
    candidate = group[2:0];
    for (int k = 0; k < 8; k++) begin
      if (!found && !retired[candidate]) begin
        stack = candidate;
        found = 1'b1;
      end
      candidate = candidate + step;
    end
  end

endmodule
