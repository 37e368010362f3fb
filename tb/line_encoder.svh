class line_encoder;

  int gf_exp[2046];
  int gf_log[1024];
  int rs_generator[OUTER_PARITY];
  logic [INNER_PARITY-1:0] bch_generator;
  int parity_row[OUTER_CODEWORDS][OUTER_PARITY];
  int parity_lane[OUTER_CODEWORDS][OUTER_PARITY];
  int lane_owner[MF_ROWS][FIELD_LANES];
  int lane_owner_shift[MF_ROWS][FIELD_LANES];
  int lane_owner_index[MF_ROWS][FIELD_LANES];
  int remainder[64][OUTER_PARITY];
  int field[4][FIELD_LANES];

  function new();
    build_outer_field();
    build_outer_generator();
    build_inner_generator();
    build_parity_table();
    foreach (remainder[slot, k])
      remainder[slot][k] = 0;
    foreach (field[slot, k])
      field[slot][k] = 0;
  endfunction

  function int gf_mul(input int a, input int b);
    if (a == 0 || b == 0)
      return 0;
    return gf_exp[gf_log[a] + gf_log[b]];
  endfunction

  function void build_outer_field();
    int value;
    value = 1;
    for (int i = 0; i < 1023; i++) begin
      gf_exp[i] = value;
      gf_exp[i + 1023] = value;
      gf_log[value] = i;
      value = value << 1;
      if (value & 1024)
        value = value ^ 'h409;
    end
    gf_log[0] = 0;
  endfunction

  function void build_outer_generator();
    int poly[OUTER_PARITY + 1];
    int root;
    int sum;
    foreach (poly[k])
      poly[k] = 0;
    poly[0] = 1;
    for (int i = 0; i < OUTER_PARITY; i++) begin
      root = gf_exp[i];
      for (int k = i + 1; k > 0; k--)
        poly[k] = poly[k - 1] ^ gf_mul(poly[k], root);
      poly[0] = gf_mul(poly[0], root);
    end
    if (poly[OUTER_PARITY] != 1)
      $fatal(1, "outer generator is not monic");
    for (int k = 0; k < OUTER_PARITY; k++)
      rs_generator[k] = poly[k];

    // roots alpha^0..alpha^15
    for (int i = 0; i < OUTER_PARITY; i++) begin
      sum = 0;
      for (int k = OUTER_PARITY; k >= 0; k--)
        sum = gf_mul(sum, gf_exp[i]) ^ poly[k];
      if (sum != 0)
        $fatal(1, "outer generator does not vanish at alpha^%0d", i);
    end
  endfunction

  function void build_inner_generator();
    int exp11[4094];
    int log11[2048];
    int value;
    int coset[$];
    int minimal[12];
    logic [INNER_PARITY:0] product;
    logic [INNER_PARITY:0] next;
    logic [INNER_PARITY:0] factor;
    int degree;
    int sum;

    value = 1;
    for (int i = 0; i < 2047; i++) begin
      exp11[i] = value;
      exp11[i + 2047] = value;
      log11[value] = i;
      value = value << 1;
      if (value & 2048)
        value = value ^ 'h805;
    end

    product = '0;
    product[0] = 1'b1;
    degree = 0;
    for (int i = 1; i < 16; i += 2) begin
      // cyclotomic coset of i
      coset.delete();
      value = i;
      do begin
        coset.push_back(value);
        value = (value * 2) % 2047;
      end while (value != i);

      // minimal polynomial over GF(2^11)
      foreach (minimal[k])
        minimal[k] = 0;
      minimal[0] = 1;
      foreach (coset[n]) begin
        for (int k = n + 1; k > 0; k--)
          minimal[k] = minimal[k - 1] ^ ((minimal[k] == 0) ? 0 : exp11[log11[minimal[k]] + coset[n]]);
        minimal[0] = (minimal[0] == 0) ? 0 : exp11[log11[minimal[0]] + coset[n]];
      end

      factor = '0;
      for (int k = 0; k <= coset.size(); k++) begin
        if (minimal[k] > 1)
          $fatal(1, "minimal polynomial of alpha^%0d is not binary", i);
        factor[k] = minimal[k][0];
      end

      next = '0;
      for (int k = 0; k <= coset.size(); k++)
        if (factor[k])
          next = next ^ (product << k);
      product = next;
      degree += coset.size();
    end
    if (degree != INNER_PARITY || product[INNER_PARITY] != 1'b1)
      $fatal(1, "inner generator has degree %0d", degree);
    bch_generator = product[INNER_PARITY-1:0];

    // roots alpha^1..alpha^16
    for (int i = 1; i <= 16; i++) begin
      sum = 0;
      for (int k = INNER_PARITY; k >= 0; k--) begin
        sum = (sum == 0) ? 0 : exp11[(log11[sum] + i) % 2047];
        sum = sum ^ int'(product[k]);
      end
      if (sum != 0)
        $fatal(1, "inner generator does not vanish at alpha^%0d", i);
    end
  endfunction

  // Parity of codeword i of a multiframe goes to rows 1..16 of that multiframe, row 16 being row 0 of the
  // next one, so the table below repeats without overlap as long as row 0 itself stays empty.
  function void build_parity_table();
    bit used[MF_ROWS + 1][FIELD_LANES];
    int last;
    int row;
    int count;

    foreach (used[r, l])
      used[r][l] = 1'b0;
    foreach (lane_owner[r, l])
      lane_owner[r][l] = -1;

    for (int i = 0; i < OUTER_CODEWORDS; i++) begin
      last = OUTER_DATA * (i + 4) - 1;
      row = last / DATA_LANES;
      count = 0;
      while (count < OUTER_PARITY) begin
        if (row > MF_ROWS)
          $fatal(1, "outer parity of codeword %0d runs past the next multiframe", i);
        for (int l = 0; l < FIELD_LANES; l++) begin
          if (!used[row][l] && count < OUTER_PARITY) begin
            used[row][l] = 1'b1;
            parity_row[i][count] = row;
            parity_lane[i][count] = DATA_LANES + l;
            lane_owner[row % MF_ROWS][l] = i;
            lane_owner_shift[row % MF_ROWS][l] = row / MF_ROWS;
            lane_owner_index[row % MF_ROWS][l] = count;
            count++;
          end
        end
        row++;
      end
    end

    for (int l = 0; l < FIELD_LANES; l++)
      if (used[0][l] && used[MF_ROWS][l])
        $fatal(1, "outer parity table overlaps itself at lane %0d", DATA_LANES + l);
    count = 0;
    foreach (used[r, l])
      count += int'(used[r][l]);
    if (count != OUTER_CODEWORDS * OUTER_PARITY)
      $fatal(1, "outer parity table holds %0d lanes", count);
  endfunction

  // owner of a lane, 0 for none
  function bit outer_codeword_of(input int row, input int lane, output int codeword, output int position);
    longint data_index;
    int block;
    int owner;
    if (lane < DATA_LANES) begin
      data_index = longint'(row) * DATA_LANES + lane;
      block = floor_div(data_index, OUTER_DATA);
      codeword = block - lane % 4;
      position = floor_div(data_index, 4) - 240 * codeword;
      return 1'b1;
    end
    if (lane >= DATA_LANES + FIELD_LANES)
      return 1'b0;
    owner = lane_owner[floor_mod(row, MF_ROWS)][lane - DATA_LANES];
    if (owner < 0)
      return 1'b0;
    codeword = OUTER_CODEWORDS * (floor_div(row, MF_ROWS) - lane_owner_shift[floor_mod(row, MF_ROWS)][lane - DATA_LANES]) + owner;
    position = OUTER_DATA + lane_owner_index[floor_mod(row, MF_ROWS)][lane - DATA_LANES];
    return 1'b1;
  endfunction

  function void feed_outer(input longint data_index, input int lane, input int symbol, input int row);
    int codeword;
    int position;
    int slot;
    int feedback;
    int target;
    int m;
    int i;

    codeword = floor_div(data_index, OUTER_DATA) - lane % 4;
    position = floor_div(data_index, 4) - 240 * codeword;
    slot = floor_mod(codeword, 64);
    if (position == 0)
      foreach (remainder[slot][k])
        remainder[slot][k] = 0;

    feedback = symbol ^ remainder[slot][OUTER_PARITY - 1];
    for (int k = OUTER_PARITY - 1; k > 0; k--)
      remainder[slot][k] = remainder[slot][k - 1] ^ gf_mul(feedback, rs_generator[k]);
    remainder[slot][0] = gf_mul(feedback, rs_generator[0]);

    if (position == OUTER_DATA - 1) begin
      m = floor_div(codeword, OUTER_CODEWORDS);
      i = floor_mod(codeword, OUTER_CODEWORDS);
      for (int j = 0; j < OUTER_PARITY; j++) begin
        target = MF_ROWS * m + parity_row[i][j];
        if (target < row || target > row + 2)
          $fatal(1, "parity of outer codeword %0d lands in row %0d at row %0d", codeword, target, row);
        field[target % 4][parity_lane[i][j] - DATA_LANES] = remainder[slot][OUTER_PARITY - 1 - j];
      end
    end
  endfunction

  // BCH parity of inner codeword k over the information bits of the row, first parity bit in the top bit
  function logic [INNER_PARITY-1:0] inner_parity(const ref row_t row, input int k);
    logic [INNER_PARITY-1:0] state;
    logic feedback;
    state = '0;
    for (int b = INNER_INFO * k; b < INNER_INFO * (k + 1) + 2; b++) begin
      feedback = state[INNER_PARITY-1];
      if (b < INNER_INFO * (k + 1))
        feedback = feedback ^ get_bit(row, b);
      state = state << 1;
      if (feedback)
        state = state ^ bch_generator;
    end
    return state;
  endfunction

  // Fills the redundancy of a row whose information bits are set. Rows must come in order.
  function void encode_row(input int row_index, ref row_t row);
    logic [INNER_PARITY-1:0] state;

    for (int b = INFO_BITS; b < DATA_LANES * 10; b++)
      put_bit(row, b, 1'b0);

    for (int l = 0; l < DATA_LANES; l++)
      feed_outer(longint'(row_index) * DATA_LANES + l, l, get_lane(row, l), row_index);

    for (int l = 0; l < FIELD_LANES; l++) begin
      put_lane(row, DATA_LANES + l, field[row_index % 4][l]);
      field[row_index % 4][l] = 0;
    end

    for (int k = 0; k < INNER_CODEWORDS; k++) begin
      state = inner_parity(row, k);
      put_bit(row, INNER_ZONE + 90 * k, 1'b0);
      put_bit(row, INNER_ZONE + 90 * k + 1, 1'b0);
      for (int j = 0; j < INNER_PARITY; j++)
        put_bit(row, INNER_ZONE + 90 * k + 2 + j, state[INNER_PARITY - 1 - j]);
    end
  endfunction

endclass
