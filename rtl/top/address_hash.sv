// Line address to subchannel, rank, bank group, bank, row and column
module address_hash (
  input  logic [31:0] line,
  output logic [1:0]  subchannel,
  output logic        rank,
  output logic [2:0]  bank_group,
  output logic [1:0]  bank,
  output logic [17:0] row,
  output logic [5:0]  column
);

  // Row bits fold into the subchannel and bank group, so a stride that
  // lands on one bank group is spread over all of them
  assign subchannel = line[1:0] ^ line[15:14];
  assign bank_group = line[4:2] ^ line[18:16];

  assign bank = line[6:5];
  assign column = line[12:7];
  assign rank = line[13];
  assign row = line[31:14];

endmodule
