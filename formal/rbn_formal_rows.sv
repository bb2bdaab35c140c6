// Row of a position as the specification gives it: clamped to 0 .. 15 * 2^18, then the integer part

package rbn_formal_rows;

  function automatic logic [3:0] row_of(input logic [23:0] position);
    if ($signed(position) < 0) begin
      return 4'd0;
    end else if ($signed(position) >= 24'sd3932160) begin
      return 4'd15;
    end else begin
      return position[21:18];
    end
  endfunction

endpackage
