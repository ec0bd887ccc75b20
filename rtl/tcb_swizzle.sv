module tcb_swizzle (
  input  logic [1:0] mode,
  input  logic [3:0] word,
  input  logic [3:0] row,
  input  logic [3:0] slot,
  output logic [1:0] bank,
  output logic [1:0] sub
);

  logic hash_word;
  logic hash_row;
  logic hash_slot;

  assign hash_word = mode != 2'd0;
  assign hash_row = mode[1];
  assign hash_slot = mode == 2'd3;

  assign bank = word[1:0]
              ^ (word[3:2] & {2{hash_word}})
              ^ (row[1:0] & {2{hash_row}})
              ^ (slot[1:0] & {2{hash_slot}});

  assign sub = word[3:2]
             ^ (row[3:2] & {2{hash_row}})
             ^ (slot[3:2] & {2{hash_slot}});

endmodule
