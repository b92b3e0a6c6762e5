module part_slot_read (
  input  logic         clk,
  input  logic [319:0] table_bits,
  input  logic [6:0]   index,
  output logic [3:0]   entry
);

  // one of eight within each group of eight slots
  logic [39:0] group_entry;
  logic [3:0]  group;

  for (genvar g = 0; g < 10; g++) begin : g_group
    always_ff @(posedge clk) begin
      group_entry[4*g +: 4] <= table_bits[32*g + 4*index[2:0] +: 4];
    end
  end

  always_ff @(posedge clk) begin
    group <= index[6:3];
  end

  // then the group, two cycles after the index
  logic [3:0] selected;

  always_comb begin
    selected = '0;
    for (int g = 0; g < 10; g++) begin
      if (group == 4'(g)) begin
        selected = group_entry[4*g +: 4];
      end
    end
  end

  always_ff @(posedge clk) begin
    entry <= selected;
  end

endmodule
