package bcp_db_pkg;
  import bcp_tb_pkg::*;

  // clause database as loaded, decoded from the memory images
  class bcp_db;
    string name;
    int num_vars;
    int head_rows;
    int clause_len[MAX_CLAUSES];
    bit [10:0] clause_lit[MAX_CLAUSES][11];
    int pointers[$];
    int entries[4];
    int list_len[2048];
    bit used_var[MAX_VARS];
    int max_var;

    function new(string name);
      this.name = name;
      num_vars = IMAGE_VARS;
      head_rows = (IMAGE_VARS + 13) / 14;
    endfunction

    function void set_clause_row(int bank, int row, bit [127:0] word);
      int p = bank * 256 + row;
      int length = int'(word[124:121]);
      clause_len[p] = 0;
      if (word == 0)
        return;
      if (length < 2 || length > 11 || word[127:125] != 0)
        bench_fail($sformatf("image %s: bad clause row %s", name, ptr_name(p)));
      clause_len[p] = length;
      for (int k = 0; k < 11; k++)
        clause_lit[p][k] = word[11 * k +: 11];
      for (int k = 0; k < length; k++) begin
        used_var[clause_lit[p][k][9:0]] = 1;
        if (int'(clause_lit[p][k][9:0]) > max_var)
          max_var = int'(clause_lit[p][k][9:0]);
      end
      pointers.push_back(p);
    endfunction

    // walk every list of one bank and count its entries
    function void set_watch_image(int bank, bit [63:0] rows[ROWS]);
      int live = 0;
      for (int h = 0; h < 2 * ((num_vars + 3) / 4); h++) begin
        bit [10:0] literal = {h[0], 8'(h >> 1), 2'(bank)};
        bit [8:0] slot = rows[h / 7][9 * (h % 7) +: 9];
        int count = 0;
        while (slot != 0) begin
          bit [31:0] entry = rows[slot[8:1]][32 * slot[0] +: 32];
          if (!entry[31] || count > 400)
            bench_fail($sformatf("image %s: broken list of %s", name, lit_name(literal)));
          count++;
          slot = entry[29:21];
        end
        list_len[literal] = count;
      end
      for (int r = 0; r < ROWS; r++)
        if (r >= head_rows)
          live += int'(rows[r][31]) + int'(rows[r][63]);
      entries[bank] = live;
    endfunction

    function bit contains(int p, bit [10:0] literal);
      for (int k = 0; k < clause_len[p]; k++)
        if (clause_lit[p][k] == literal)
          return 1;
      return 0;
    endfunction

    function string clause_text(int p);
      string s = "(";
      for (int k = 0; k < clause_len[p]; k++)
        s = {s, k ? " " : "", lit_name(clause_lit[p][k])};
      return {s, ")"};
    endfunction
  endclass

endpackage
