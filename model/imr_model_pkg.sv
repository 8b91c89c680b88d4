package imr_model_pkg;

  localparam int PIC_MAX_W = 7680;
  localparam int PIC_MAX_H = 512;
  localparam int CANDS = 22;
  localparam int SIDE_MAX = 73;
  localparam int COST_MAX = (1 << 21) - 1;

  // error bits as in STATUS
  localparam int ERR_GEOM = 0;
  localparam int ERR_MODE = 1;
  localparam int ERR_ORDER = 2;
  localparam int ERR_LOST = 3;
  localparam int ERR_REC = 4;

  // picture owned by the testbench
  logic [9:0] picture [PIC_MAX_H][PIC_MAX_W];
  int pic_w = 0;
  int pic_h = 0;

  // geometry of the CU under evaluation
  int cu_x0, cu_y0, cu_w, cu_h;
  int ctu_x, ctu_y;
  int tpl_t, ext_w, ext_h, ext_x, ext_y, side_n;

  // reference arrays after substitution
  int ref_top [SIDE_MAX];
  int ref_left [SIDE_MAX];
  int dc_value;

  // set when a tap or projection leaves the arrays
  int range_faults = 0;

  function automatic int size_of_code(int code);
    return 8 << code;
  endfunction

  function automatic int angle_of(int mode);
    int table_a [17] = '{32, 29, 26, 23, 20, 18, 16, 14, 12, 10, 8, 6, 4, 3, 2, 1, 0};
    if (mode <= 18)
      return table_a[mode - 2];
    if (mode <= 34)
      return -table_a[34 - mode];
    if (mode <= 50)
      return -table_a[mode - 34];
    return table_a[66 - mode];
  endfunction

  function automatic int inverse_angle(int angle);
    int magnitude = angle < 0 ? -angle : angle;
    return (2 * 8192 + magnitude) / (2 * magnitude);
  endfunction

  function automatic void set_cu(int x0, int y0, int w, int h);
    cu_x0 = x0;
    cu_y0 = y0;
    cu_w = w;
    cu_h = h;
    ctu_x = (x0 / 128) * 128;
    ctu_y = (y0 / 128) * 128;
    tpl_t = (y0 == ctu_y) ? 2 : 4;
    ext_w = w + 4;
    ext_h = h + tpl_t;
    ext_x = x0 - 4;
    ext_y = y0 - tpl_t;
    side_n = ext_w + ext_h + 1;
  endfunction

  function automatic bit available(int x, int y);
    if (x < 0 || y < 0 || x >= pic_w || y >= pic_h)
      return 0;
    if (y < ctu_y)
      return y >= ctu_y - 3;
    if (y >= ctu_y + 128)
      return 0;
    if (x < ctu_x)
      return 1;
    if (y < cu_y0 && x < cu_x0 + cu_w)
      return 1;
    if (x < cu_x0 && y < cu_y0 + cu_h)
      return 1;
    return 0;
  endfunction

  function automatic int sample(int x, int y);
    return int'(picture[y][x]);
  endfunction

  // joined sequence from the bottom of the left side to the end of the top side
  function automatic void build_reference();
    int joined [2 * SIDE_MAX];
    bit present [2 * SIDE_MAX];
    int length = 2 * side_n - 1;
    int first = -1;
    int x;
    int y;
    int sum;
    for (int m = 0; m < length; m++) begin
      if (m < side_n) begin
        x = ext_x - 1;
        y = ext_y - 1 + (side_n - 1 - m);
      end else begin
        x = ext_x - 1 + (m - side_n + 1);
        y = ext_y - 1;
      end
      present[m] = available(x, y);
      joined[m] = present[m] ? sample(x, y) : 0;
      if (present[m] && first < 0)
        first = m;
    end

    if (first < 0) begin
      for (int m = 0; m < length; m++)
        joined[m] = 512;
    end else begin
      if (!present[0])
        joined[0] = joined[first];
      for (int m = 1; m < length; m++)
        if (!present[m])
          joined[m] = joined[m - 1];
    end

    for (int k = 0; k < SIDE_MAX; k++) begin
      ref_top[k] = 0;
      ref_left[k] = 0;
    end
    for (int k = 0; k < side_n; k++) begin
      ref_left[k] = joined[side_n - 1 - k];
      ref_top[k] = joined[side_n - 1 + k];
    end

    sum = 0;
    for (int k = 1; k <= ext_w; k++)
      sum += ref_top[k];
    for (int k = 1; k <= ext_h; k++)
      sum += ref_left[k];
    dc_value = (sum + (ext_w + ext_h) / 2) / (ext_w + ext_h);
  endfunction

  function automatic int side_sample(bit from_top, int k);
    if (k < 0 || k >= side_n) begin
      range_faults++;
      return 0;
    end
    return from_top ? ref_top[k] : ref_left[k];
  endfunction

  // reference index k of the main side, projected for k < 0
  function automatic int projected(bit vertical, int angle, int k);
    if (k >= 0)
      return side_sample(vertical, k);
    if (angle >= 0) begin
      range_faults++;
      return 0;
    end
    return side_sample(!vertical, ((-k) * inverse_angle(angle) + 128) >>> 8);
  endfunction

  function automatic int predict(int mode, int i, int j);
    int angle;
    bit vertical;
    int u;
    int v;
    int pos;
    int index;
    int fraction;
    int first;
    int second;
    longint h_part;
    longint v_part;
    if (mode == 0) begin
      h_part = longint'(ext_w - 1 - i) * ref_left[j + 1] + longint'(i + 1) * ref_top[ext_w + 1];
      v_part = longint'(ext_h - 1 - j) * ref_top[i + 1] + longint'(j + 1) * ref_left[ext_h + 1];
      return int'((ext_h * h_part + ext_w * v_part + ext_w * ext_h) / (2 * ext_w * ext_h));
    end
    if (mode == 1)
      return dc_value;

    angle = angle_of(mode);
    vertical = mode >= 34;
    u = vertical ? i : j;
    v = vertical ? j : i;
    pos = (v + 1) * angle;
    index = pos >>> 5;
    fraction = pos & 31;
    first = projected(vertical, angle, u + index + 1);
    second = (fraction != 0) ? projected(vertical, angle, u + index + 2) : 0;
    return ((32 - fraction) * first + fraction * second + 16) >>> 5;
  endfunction

  function automatic int satd(int diff [4][4]);
    int row_pass [4][4];
    int total = 0;
    int a;
    int b;
    int c;
    int d;
    for (int r = 0; r < 4; r++) begin
      a = diff[r][0] + diff[r][1];
      b = diff[r][0] - diff[r][1];
      c = diff[r][2] + diff[r][3];
      d = diff[r][2] - diff[r][3];
      row_pass[r][0] = a + c;
      row_pass[r][1] = b + d;
      row_pass[r][2] = a - c;
      row_pass[r][3] = b - d;
    end
    for (int q = 0; q < 4; q++) begin
      a = row_pass[0][q] + row_pass[1][q];
      b = row_pass[0][q] - row_pass[1][q];
      c = row_pass[2][q] + row_pass[3][q];
      d = row_pass[2][q] - row_pass[3][q];
      total += (a + c < 0) ? -(a + c) : (a + c);
      total += (b + d < 0) ? -(b + d) : (b + d);
      total += (a - c < 0) ? -(a - c) : (a - c);
      total += (b - d < 0) ? -(b - d) : (b - d);
    end
    return (total + 1) >>> 1;
  endfunction

  // one 4x4 template block with origin (bi, bj) in the extended block
  function automatic int block_cost(int mode, int bi, int bj, int rows);
    int diff [4][4];
    // Unrolled, these loops copy the inlined prediction many times over and the bench's C++
    // grows to tens of megabytes, so Verilator is told to keep them as loops.
    /* verilator unroll_disable */
    for (int r = 0; r < 4; r++)
      for (int c = 0; c < 4; c++)
        if (r < rows)
          diff[r][c] = sample(ext_x + bi + c, ext_y + bj + r) - predict(mode, bi + c, bj + r);
        else
          diff[r][c] = 0;
    return satd(diff);
  endfunction

  // cost of one mode, after set_cu and build_reference
  function automatic int mode_cost(int mode);
    int cost = 0;
    if (mode > 66 && (cu_x0 > 0 || cu_y0 > 0))
      return COST_MAX;
    if (cu_y0 > 0)
      for (int b = 0; b < cu_w / 4; b++)
        cost += block_cost(mode, 4 + 4 * b, 0, tpl_t);
    if (cu_x0 > 0)
      for (int b = 0; b < cu_h / 4; b++)
        cost += block_cost(mode, 0, tpl_t + 4 * b, 4);
    return cost;
  endfunction

  function automatic logic [4:0] geometry_errors(logic [25:0] geom);
    int x0 = 4 * int'(geom[25:15]);
    int y0 = 4 * int'(geom[14:4]);
    int w;
    int h;
    if (geom[3:2] == 2'd3 || geom[1:0] == 2'd3)
      return 5'b1 << ERR_GEOM;
    w = size_of_code(int'(geom[3:2]));
    h = size_of_code(int'(geom[1:0]));
    if (x0 % 128 + w > 128 || y0 % 128 + h > 128 || x0 + w > pic_w || y0 + h > pic_h)
      return 5'b1 << ERR_GEOM;
    return '0;
  endfunction

  function automatic logic [4:0] mode_errors(logic [153:0] modes);
    for (int k = 0; k < CANDS; k++)
      if (modes[7 * k +: 7] > 7'd66)
        return 5'b1 << ERR_MODE;
    return '0;
  endfunction

  // stable order by (cost, index)
  function automatic logic [153:0] sort_by_cost(logic [153:0] modes, int costs [CANDS]);
    int order [CANDS];
    int held;
    int k;
    logic [153:0] sorted;
    for (int n = 0; n < CANDS; n++) begin
      held = n;
      k = n;
      while (k > 0 && costs[order[k - 1]] > costs[held]) begin
        order[k] = order[k - 1];
        k--;
      end
      order[k] = held;
    end
    for (int n = 0; n < CANDS; n++)
      sorted[7 * n +: 7] = modes[7 * order[n] +: 7];
    return sorted;
  endfunction

  // costs of a well-formed CU, in candidate order
  function automatic void cu_costs(logic [25:0] geom, logic [153:0] modes, output int costs [CANDS]);
    set_cu(4 * int'(geom[25:15]), 4 * int'(geom[14:4]), size_of_code(int'(geom[3:2])), size_of_code(int'(geom[1:0])));
    build_reference();
    /* verilator unroll_disable */
    for (int k = 0; k < CANDS; k++)
      costs[k] = mode_cost(int'(modes[7 * k +: 7]));
  endfunction

  // expected sorted list and error bits, with ORDER and LOST given by the bench
  function automatic void expected(logic [25:0] geom, logic [153:0] modes, logic [4:0] protocol_errors,
                                   output logic [153:0] sorted, output logic [4:0] errors);
    int costs [CANDS];
    errors = geometry_errors(geom) | protocol_errors | mode_errors(modes);
    if (errors & ((5'b1 << ERR_GEOM) | (5'b1 << ERR_ORDER) | (5'b1 << ERR_LOST))) begin
      sorted = modes;
      return;
    end
    cu_costs(geom, modes, costs);
    sorted = sort_by_cost(modes, costs);
  endfunction

endpackage
