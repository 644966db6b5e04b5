// Lowest set bit of a 256-bit map, searched in sixteen groups of sixteen
module find_first_set (
  input  logic [255:0] map,
  output logic         found,
  output logic [7:0]   index,
  output logic [255:0] first_bit
);

  // Each bit is kept when no bit below it is set. The bits below are ORed as
  // one reduction for each position rather than carried along the group, so
  // the search stays about ten gates deep.
  function automatic logic [15:0] lowest_of_16(logic [15:0] bits);
    logic [15:0] lowest;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      lowest[bit_index] = bits[bit_index] & ~|(bits & ((16'd1 << bit_index) - 16'd1));
    end
    return lowest;
  endfunction

  function automatic logic [3:0] encode_16(logic [15:0] one_hot);
    return {|(one_hot & 16'hFF00), |(one_hot & 16'hF0F0), |(one_hot & 16'hCCCC), |(one_hot & 16'hAAAA)};
  endfunction

  logic [15:0]       group_any;
  logic [15:0][15:0] group_lowest;
  logic [15:0][3:0]  group_index;
  logic [3:0][15:0]  index_bits;
  logic [15:0]       first_group_bit;

  for (genvar group = 0; group < 16; group++) begin : g_group
    assign group_any[group] = |map[16*group +: 16];
    assign group_lowest[group] = lowest_of_16(map[16*group +: 16]);
    assign group_index[group] = encode_16(group_lowest[group]);
    assign first_bit[16*group +: 16] = group_lowest[group] & {16{first_group_bit[group]}};
  end

  // Index within the first group, as an OR over the groups' own indexes
  for (genvar position = 0; position < 4; position++) begin : g_index
    for (genvar group = 0; group < 16; group++) begin : g_group
      assign index_bits[position][group] = group_index[group][position];
    end
  end

  assign first_group_bit = lowest_of_16(group_any);
  assign found = |group_any;
  assign index[7:4] = encode_16(first_group_bit);
  assign index[3:0] = {|(first_group_bit & index_bits[3]), |(first_group_bit & index_bits[2]), |(first_group_bit & index_bits[1]), |(first_group_bit & index_bits[0])};

endmodule
