// ----------------------------------------------------------------------------
// carry_tree.sv  Carry-tree increment masks and compares
// ----------------------------------------------------------------------------
// Synthesis maps a plain adder or compare to a ripple chain of half and full
// adders, about 1 ns for 16 bits after placement. Written as carry trees
// without a sum, these keep their log depth.
package carry_tree;

  // value + 1 is value ^ step_mask(value)
  function automatic logic [15:0] step_mask(input logic [15:0] value);
    logic [15:0] mask;
    mask = {value[14:0], 1'b1};
    for (int step = 1; step < 16; step = 2 * step) begin
      for (int index = 15; index >= step; index--) begin
        mask[index] = mask[index] & mask[index-step];
      end
    end
    return mask;
  endfunction

  // unsigned a < b
  function automatic logic below(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] less;
    logic [15:0] same;
    less = ~a & b;
    same = ~(a ^ b);
    for (int step = 1; step < 16; step = 2 * step) begin
      for (int index = 0; index < 16; index += 2 * step) begin
        less[index] = less[index+step] | (same[index+step] & less[index]);
        same[index] = same[index+step] & same[index];
      end
    end
    return less[0];
  endfunction

endpackage
