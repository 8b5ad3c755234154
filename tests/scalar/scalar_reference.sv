// Scalar unit reference formulas

package scalar_reference;

  // RCP: floor(2^32 / |X|) saturated to 2^31 - 1, with the sign of X
  function automatic bit [31:0] rcp(bit [31:0] x);
    longint value;
    longint magnitude;
    longint quotient;
    value = longint'($signed(x));
    if (value == 0) begin
      return 32'h7FFF_FFFF;
    end
    magnitude = (value < 0) ? -value : value;
    quotient = (longint'(1) << 32) / magnitude;
    if (quotient > 64'h7FFF_FFFF) begin
      quotient = 64'h7FFF_FFFF;
    end
    if (value < 0) begin
      quotient = -quotient;
    end
    return quotient[31:0];
  endfunction

  // Integer square root by bisection
  function automatic longint square_root(longint value);
    longint low;
    longint high;
    longint middle;
    low = 0;
    high = longint'(1) << 25;
    while (high - low > 1) begin
      middle = (low + high) / 2;
      if (middle * middle <= value) begin
        low = middle;
      end else begin
        high = middle;
      end
    end
    return low;
  endfunction

  // RSQ: floor(sqrt(floor(2^48 / |X|)))
  function automatic bit [31:0] rsq(bit [31:0] x);
    longint value;
    longint magnitude;
    longint root;
    value = longint'($signed(x));
    if (value == 0) begin
      return 32'h7FFF_FFFF;
    end
    magnitude = (value < 0) ? -value : value;
    root = square_root((longint'(1) << 48) / magnitude);
    return root[31:0];
  endfunction

  // Check r^2 |X| <= 2^48 < (r + 1)^2 |X|, the second form of RSQ
  function automatic bit is_largest_root(bit [31:0] x, bit [31:0] root);
    longint     value;
    longint     absolute;
    bit [127:0] magnitude;
    bit [127:0] limit;
    bit [127:0] below;
    bit [127:0] above;
    value = longint'($signed(x));
    if (value == 0) begin
      return root == 32'h7FFF_FFFF;
    end
    absolute = (value < 0) ? -value : value;
    magnitude = 128'(absolute);
    limit = 128'd1 << 48;
    below = 128'(root) * 128'(root) * magnitude;
    above = 128'(root + 1) * 128'(root + 1) * magnitude;
    return below <= limit && above > limit;
  endfunction

endpackage
