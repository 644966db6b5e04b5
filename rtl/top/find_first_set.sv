// Lowest set bit of a 256-bit map, searched in sixteen groups of sixteen
module find_first_set (
  input  logic [255:0] map,
  output logic         found,
  output logic [7:0]   index,
  output logic [255:0] first_bit
);

  function automatic logic [3:0] first_of_16(logic [15:0] bits);
    logic [3:0] position;
    position = '0;
    for (int bit_index = 15; bit_index >= 0; bit_index--) begin
      if (bits[bit_index]) begin
        position = 4'(bit_index);
      end
    end
    return position;
  endfunction

  function automatic logic [15:0] lowest_of_16(logic [15:0] bits);
    logic [15:0] lowest;
    logic        below;
    below = 1'b0;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      lowest[bit_index] = bits[bit_index] & ~below;
      below = below | bits[bit_index];
    end
    return lowest;
  endfunction

  logic [15:0]       group_any;
  logic [15:0][3:0]  group_index;
  logic [15:0][15:0] group_lowest;
  logic [15:0]       first_group_bit;
  logic [3:0]        first_group;

  for (genvar group = 0; group < 16; group++) begin : g_group
    assign group_any[group] = |map[16*group +: 16];
    assign group_index[group] = first_of_16(map[16*group +: 16]);
    assign group_lowest[group] = lowest_of_16(map[16*group +: 16]);
    assign first_bit[16*group +: 16] = first_group_bit[group] ? group_lowest[group] : 16'd0;
  end

  assign first_group = first_of_16(group_any);
  assign first_group_bit = lowest_of_16(group_any);
  assign found = |group_any;
  assign index = {first_group, group_index[first_group]};

endmodule
