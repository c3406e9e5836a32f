package l1d_ref_pkg;

  // GEOMETRY
  localparam int PARTS = 4;
  localparam int WAYS = 4;
  localparam int SETS = 64;
  localparam int ROWS = 256;
  localparam int VICTIM_LINES = 64;
  localparam int TAG_INIT_CYCLES = 64;
  localparam int HIT_LATENCY = 4;
  localparam int CFG_RESPONSE_CYCLES = 4;   // clk_cfg cycles from a handshake to the response

  // Events that reach a register through a pipeline or the clock crossing
  // are only required to show after this many clk edges.
  localparam int SETTLE_EDGES = 64;

  typedef logic [127:0] word_t;
  typedef logic [15:0] strb_t;
  typedef logic [255:0] beat_t;
  typedef logic [511:0] line_t;
  typedef logic [37:4] waddr_t;
  typedef logic [37:6] laddr_t;

  // AXI CODES
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;
  localparam logic [1:0] BURST_FIXED = 2'b00;
  localparam logic [1:0] BURST_INCR = 2'b01;
  localparam logic [1:0] BURST_WRAP = 2'b10;

  // REGISTER OFFSETS
  localparam logic [11:0] REG_SPM_BASE_LO = 12'h000;
  localparam logic [11:0] REG_SPM_BASE_HI = 12'h004;
  localparam logic [11:0] REG_WAY_MODE = 12'h010;
  localparam logic [11:0] REG_REPART_CMD = 12'h014;
  localparam logic [11:0] REG_REPART_STATUS = 12'h018;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h020;
  localparam logic [11:0] REG_ERR_INJECT = 12'h024;
  localparam logic [11:0] REG_PARITY_LOG = 12'h030;
  localparam logic [11:0] REG_FILL_ERR_LOG = 12'h040;
  localparam logic [11:0] REG_WB_ERR_LOG = 12'h050;
  localparam logic [11:0] REG_FLUSH_LINES = 12'h060;
  localparam logic [11:0] REG_VICTIM_FREE = 12'h064;
  localparam logic [11:0] REG_MISS_COUNT = 12'h070;

  typedef enum int {
    OUTCOME_OK = 0,
    OUTCOME_ERR = 1,
    OUTCOME_FREE = 2
  } outcome_e;

  // BYTE HELPERS
  function automatic word_t byte_mask(strb_t strb);
    word_t mask;
    for (int b = 0; b < 16; b++) mask[8*b +: 8] = {8{strb[b]}};
    return mask;
  endfunction

  function automatic word_t merge_bytes(word_t old_word, word_t new_word, strb_t strb);
    word_t mask;
    mask = byte_mask(strb);
    return (old_word & ~mask) | (new_word & mask);
  endfunction

  function automatic logic [31:0] mix32(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // L2 contents that nobody wrote. The epoch changes at every rst_n, so a
  // line left valid across a reset returns data of the old epoch.
  function automatic word_t l2_pattern(waddr_t addr, int unsigned epoch);
    word_t word;
    logic [31:0] seed;
    seed = addr[35:4] ^ {addr[37:36], 30'd0} ^ (epoch * 32'h9e3779b9);
    for (int i = 0; i < 4; i++) word[32*i +: 32] = mix32(seed + i * 32'h632be5ab);
    return word;
  endfunction

  function automatic laddr_t line_of(waddr_t addr);
    return addr[37:6];
  endfunction

  // L2 MEMORY
  class l1d_l2_memory;
    line_t lines[laddr_t];
    int unsigned epoch;

    function new();
      epoch = 0;
    endfunction

    function line_t read_line(laddr_t addr);
      line_t line;
      if (lines.exists(addr)) return lines[addr];
      for (int w = 0; w < 4; w++) line[128*w +: 128] = l2_pattern({addr, w[1:0]}, epoch);
      return line;
    endfunction

    function word_t read_word(waddr_t addr);
      line_t line;
      line = read_line(addr[37:6]);
      return line[128*addr[5:4] +: 128];
    endfunction

    function void write_line(laddr_t addr, line_t data);
      lines[addr] = data;
    endfunction

    function void wipe();
      lines.delete();
      epoch++;
    endfunction
  endclass

  // PROGRAM ORDER VIEW OF ONE CORE
  // Bytes the core has stored since the last rst_n. Every other byte reads
  // as L2 holds it.
  class l1d_core_view;
    word_t data[waddr_t];
    strb_t written[waddr_t];
    bit dirty[laddr_t];         // stored to since the line last went to L2

    function word_t expected(waddr_t addr, l1d_l2_memory l2);
      word_t word;
      word = l2.read_word(addr);
      if (written.exists(addr)) word = merge_bytes(word, data[addr], written[addr]);
      return word;
    endfunction

    // A store without strobes changes no byte, but it may still mark the
    // line dirty.
    function void store(waddr_t addr, word_t value, strb_t strb);
      dirty[addr[37:6]] = 1'b1;
      if (strb == 16'h0) return;
      if (!written.exists(addr)) begin
        written[addr] = 16'h0;
        data[addr] = '0;
      end
      data[addr] = merge_bytes(data[addr], value, strb);
      written[addr] = written[addr] | strb;
    endfunction

    // a writeback that L2 refused loses the line
    function void forget_line(laddr_t line);
      for (int w = 0; w < 4; w++) begin
        if (written.exists({line, w[1:0]})) begin
          written.delete({line, w[1:0]});
          data.delete({line, w[1:0]});
        end
      end
    endfunction

    // returns whether the line had stores that L2 has not seen
    function bit write_back(laddr_t line);
      bit was_dirty;
      was_dirty = dirty.exists(line);
      if (was_dirty) dirty.delete(line);
      return was_dirty;
    endfunction

    function void clear();
      written.delete();
      data.delete();
      dirty.delete();
    endfunction
  endclass

  // SCRATCHPAD IMAGE
  class l1d_spm_image;
    word_t data[PARTS][WAYS][ROWS];
    strb_t known[PARTS][WAYS][ROWS];

    function new();
      forget_all();
    endfunction

    function void forget_way(int part, int way);
      for (int r = 0; r < ROWS; r++) begin
        known[part][way][r] = 16'h0;
        data[part][way][r] = '0;
      end
    endfunction

    function void forget_all();
      for (int p = 0; p < PARTS; p++)
        for (int w = 0; w < WAYS; w++) forget_way(p, w);
    endfunction

    function void write(int part, int way, int row, word_t value, strb_t strb);
      data[part][way][row] = merge_bytes(data[part][way][row], value, strb);
      known[part][way][row] = known[part][way][row] | strb;
    endfunction

    function void unknown(int part, int way, int row, strb_t strb);
      known[part][way][row] = known[part][way][row] & ~strb;
    endfunction

    // compares the bytes that are defined
    function bit agrees(int part, int way, int row, word_t got, output word_t expect_word, output strb_t mask);
      word_t bits;
      expect_word = data[part][way][row];
      mask = known[part][way][row];
      bits = byte_mask(mask);
      return ((got ^ expect_word) & bits) == '0;
    endfunction
  endclass

  // REGISTERS AND OUTCOME RULES
  class l1d_reg_model;
    logic [37:14] spm_base;
    bit way_spm[PARTS][WAYS];
    bit way_changing[PARTS][WAYS];
    int mode_epoch[PARTS];
    bit repart_busy[PARTS];
    bit repart_walk[PARTS];
    int repart_done_edge[PARTS];
    int repart_cmd_edge[PARTS];
    int repart_way[PARTS];
    bit repart_target[PARTS];

    logic [8:0] irq_status;
    int irq_set_edge[9];
    int irq_activity_edge;      // last edge at which cfg_irq may have changed
    bit irq_unknown;            // an error may be pending that the model cannot place
    logic [31:0] parity_log[PARTS];
    logic [31:0] fill_err_log[PARTS];
    logic [31:0] wb_err_log;
    bit parity_log_known[PARTS];
    bit fill_log_known[PARTS];
    bit wb_log_known;

    int unsigned miss_requests[PARTS];
    int unsigned flush_lines;
    bit flush_known;
    bit settled;

    function new();
      reset(0);
    endfunction

    function void reset(int edge_now);
      spm_base = '0;
      for (int p = 0; p < PARTS; p++) begin
        for (int w = 0; w < WAYS; w++) begin
          way_spm[p][w] = 1'b0;
          way_changing[p][w] = 1'b0;
        end
        mode_epoch[p]++;
        repart_busy[p] = 1'b0;
        repart_walk[p] = 1'b0;
        repart_done_edge[p] = edge_now;
        repart_cmd_edge[p] = edge_now;
        repart_way[p] = 0;
        repart_target[p] = 1'b0;
        parity_log[p] = '0;
        fill_err_log[p] = '0;
        parity_log_known[p] = 1'b1;
        fill_log_known[p] = 1'b1;
        miss_requests[p] = 0;
      end
      irq_status = '0;
      irq_activity_edge = edge_now;
      irq_unknown = 1'b0;
      for (int b = 0; b < 9; b++) irq_set_edge[b] = edge_now;
      wb_err_log = '0;
      wb_log_known = 1'b1;
      flush_lines = 0;
      flush_known = 1'b1;
      settled = 1'b0;
    endfunction

    // ADDRESS DECODE
    function bit is_spm(waddr_t addr);
      return addr[37:14] == spm_base;
    endfunction

    function int spm_way(waddr_t addr);
      return int'(addr[13:12]);
    endfunction

    function int spm_row(waddr_t addr);
      return int'(addr[11:4]);
    endfunction

    function outcome_e way_outcome(int part, int way);
      if (way_changing[part][way]) return OUTCOME_FREE;
      return way_spm[part][way] ? OUTCOME_OK : OUTCOME_ERR;
    endfunction

    // A cacheable access fails only when no way is in cache mode. While the
    // last cache way is walked to scratchpad, a hit is served and a miss
    // waits for the walk's end and then fails, so either outcome is right.
    function outcome_e cache_outcome(int part);
      bit any_free;
      any_free = 1'b0;
      for (int w = 0; w < WAYS; w++) begin
        if (!way_changing[part][w] && !way_spm[part][w]) return OUTCOME_OK;
        if (way_changing[part][w]) any_free = 1'b1;
      end
      return any_free ? OUTCOME_FREE : OUTCOME_ERR;
    endfunction

    function outcome_e core_outcome(int part, waddr_t addr);
      if (is_spm(addr)) return way_outcome(part, spm_way(addr));
      return cache_outcome(part);
    endfunction

    // REPARTITION
    function outcome_e repart_cmd_outcome(int part, int edge_now);
      if (!repart_busy[part]) return OUTCOME_OK;
      // a walk takes at least one tag write per set
      if (repart_walk[part] && edge_now - repart_cmd_edge[part] < 40) return OUTCOME_ERR;
      return OUTCOME_FREE;
    endfunction

    function void repart_start(int part, int way, bit to_spm, int edge_now);
      repart_busy[part] = 1'b1;
      repart_cmd_edge[part] = edge_now;
      repart_way[part] = way;
      repart_target[part] = to_spm;
      repart_walk[part] = (way_spm[part][way] != to_spm);
      // a walk to scratchpad flushes whatever dirty lines the way holds
      if (repart_walk[part] && to_spm) flush_known = 1'b0;
      if (repart_walk[part]) begin
        way_changing[part][way] = 1'b1;
        mode_epoch[part]++;
      end
    endfunction

    // a status read that began after the command completed shows the walk over
    function void repart_seen_idle(int part, int edge_now);
      if (!repart_busy[part]) return;
      way_spm[part][repart_way[part]] = repart_target[part];
      way_changing[part][repart_way[part]] = 1'b0;
      repart_busy[part] = 1'b0;
      repart_walk[part] = 1'b0;
      repart_done_edge[part] = edge_now;
      mode_epoch[part]++;
    endfunction

    function logic [31:0] way_mode_value();
      logic [31:0] value;
      value = '0;
      for (int p = 0; p < PARTS; p++)
        for (int w = 0; w < WAYS; w++) value[4*p+w] = way_spm[p][w];
      return value;
    endfunction

    function logic [31:0] way_mode_mask();
      logic [31:0] mask;
      mask = '0;
      for (int p = 0; p < PARTS; p++)
        for (int w = 0; w < WAYS; w++) mask[4*p+w] = !way_changing[p][w];
      return mask;
    endfunction

    // ERROR EVENTS
    function void fill_error(int part, laddr_t addr, int edge_now);
      if (!irq_status[4+part]) begin
        fill_err_log[part] = addr;
        fill_log_known[part] = 1'b1;
        irq_set_edge[4+part] = edge_now;
      end
      irq_status[4+part] = 1'b1;
      irq_activity_edge = edge_now;
    endfunction

    function void wb_error(laddr_t addr, int edge_now);
      if (!irq_status[8]) begin
        wb_err_log = addr;
        wb_log_known = 1'b1;
        irq_set_edge[8] = edge_now;
      end
      irq_status[8] = 1'b1;
      irq_activity_edge = edge_now;
    endfunction

    function void parity_error(int part, int set, int way, int edge_now);
      if (!irq_status[part]) begin
        parity_log[part] = {22'd0, way[1:0], 2'd0, set[5:0]};
        parity_log_known[part] = 1'b1;
        irq_set_edge[part] = edge_now;
      end
      irq_status[part] = 1'b1;
      irq_activity_edge = edge_now;
    endfunction

    // Clearing a bit releases its log, whose value is then undefined until
    // the next error.
    function void irq_clear(logic [31:0] value, int edge_now);
      irq_activity_edge = edge_now;
      for (int b = 0; b < 9; b++) begin
        if (value[b] && irq_status[b]) begin
          irq_status[b] = 1'b0;
          if (b < 4) parity_log_known[b] = 1'b0;
          else if (b < 8) fill_log_known[b-4] = 1'b0;
          else wb_log_known = 1'b0;
        end
      end
    endfunction

    // MAP
    function bit mapped(logic [11:0] addr);
      logic [11:0] offset;
      offset = {addr[11:2], 2'b00};
      case (offset)
        REG_SPM_BASE_LO, REG_SPM_BASE_HI, REG_WAY_MODE, REG_REPART_CMD, REG_REPART_STATUS,
        REG_IRQ_STATUS, REG_ERR_INJECT, REG_WB_ERR_LOG, REG_FLUSH_LINES, REG_VICTIM_FREE: return 1'b1;
        default: ;
      endcase
      if (offset >= REG_PARITY_LOG && offset < REG_PARITY_LOG + 16) return 1'b1;
      if (offset >= REG_FILL_ERR_LOG && offset < REG_FILL_ERR_LOG + 16) return 1'b1;
      if (offset >= REG_MISS_COUNT && offset < REG_MISS_COUNT + 16) return 1'b1;
      return 1'b0;
    endfunction

    function bit writable(logic [11:0] addr);
      logic [11:0] offset;
      offset = {addr[11:2], 2'b00};
      return offset == REG_SPM_BASE_LO || offset == REG_SPM_BASE_HI || offset == REG_REPART_CMD ||
             offset == REG_IRQ_STATUS || offset == REG_ERR_INJECT;
    endfunction

    function void write_spm_base(logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
      logic [63:0] full;
      logic [63:0] bits;
      full = {26'd0, spm_base, 14'd0};
      bits = '0;
      for (int b = 0; b < 4; b++) bits[8*b +: 8] = {8{strb[b]}};
      if (addr[2]) full[63:32] = (full[63:32] & ~bits[31:0]) | (data & bits[31:0]);
      else full[31:0] = (full[31:0] & ~bits[31:0]) | (data & bits[31:0]);
      spm_base = full[37:14];
    endfunction

    // Prediction of a read whose handshake was at edge_now. Bits outside
    // mask are free.
    function void predict(logic [11:0] addr, int edge_now, output logic [31:0] value, output logic [31:0] mask);
      logic [11:0] offset;
      int index;
      offset = {addr[11:2], 2'b00};
      index = int'(offset[3:2]);
      value = '0;
      mask = '1;
      if (offset == REG_SPM_BASE_LO) value = {spm_base[31:14], 14'd0};
      else if (offset == REG_SPM_BASE_HI) value = {26'd0, spm_base[37:32]};
      else if (offset == REG_WAY_MODE) begin
        value = way_mode_value();
        mask = way_mode_mask();
      end
      else if (offset == REG_REPART_STATUS) begin
        for (int p = 0; p < PARTS; p++) begin
          if (repart_busy[p]) begin
            value[p] = 1'b1;
            if (!(repart_walk[p] && edge_now - repart_cmd_edge[p] < 40)) mask[p] = 1'b0;
          end
        end
      end
      else if (offset == REG_IRQ_STATUS) begin
        value = {23'd0, irq_status};
        for (int b = 0; b < 9; b++)
          if (irq_status[b] && edge_now - irq_set_edge[b] < SETTLE_EDGES) mask[b] = 1'b0;
      end
      else if (offset >= REG_PARITY_LOG && offset < REG_PARITY_LOG + 16) begin
        value = parity_log[index];
        if (!parity_log_known[index] || (irq_status[index] && edge_now - irq_set_edge[index] < SETTLE_EDGES)) mask = '0;
      end
      else if (offset >= REG_FILL_ERR_LOG && offset < REG_FILL_ERR_LOG + 16) begin
        value = fill_err_log[index];
        if (!fill_log_known[index] || (irq_status[4+index] && edge_now - irq_set_edge[4+index] < SETTLE_EDGES)) mask = '0;
      end
      else if (offset == REG_WB_ERR_LOG) begin
        value = wb_err_log;
        if (!wb_log_known || (irq_status[8] && edge_now - irq_set_edge[8] < SETTLE_EDGES)) mask = '0;
      end
      else if (offset == REG_FLUSH_LINES) begin
        value = flush_lines;
        if (!settled || !flush_known) mask = '0;
      end
      else if (offset == REG_VICTIM_FREE) begin
        value = VICTIM_LINES;
        if (!settled) mask = '0;
      end
      else if (offset >= REG_MISS_COUNT && offset < REG_MISS_COUNT + 16) begin
        value = miss_requests[index];
        if (!settled) mask = '0;
      end
    endfunction
  endclass

  // THE WHOLE BLOCK
  class l1d_model;
    l1d_l2_memory l2;
    l1d_core_view view[PARTS];
    l1d_spm_image spm;
    l1d_reg_model regs;

    function new();
      l2 = new();
      spm = new();
      regs = new();
      for (int c = 0; c < PARTS; c++) view[c] = new();
    endfunction

    // everything behind rst_n is lost, and L2 starts a new epoch
    function void reset(int edge_now);
      l2.wipe();
      for (int c = 0; c < PARTS; c++) view[c].clear();
      spm.forget_all();
      regs.reset(edge_now);
    endfunction

    function word_t expected_load(int core, waddr_t addr);
      return view[core].expected(addr, l2);
    endfunction

    // a store that was answered without rsp_err
    function void commit_store(int core, waddr_t addr, word_t value, strb_t strb);
      if (regs.is_spm(addr)) spm.write(core, regs.spm_way(addr), regs.spm_row(addr), value, strb);
      else view[core].store(addr, value, strb);
    endfunction

    // A refused writeback loses the line. Each core stores only in its own
    // region, which the region bits of the address name.
    function void writeback_error(laddr_t addr, int owner, int edge_now);
      if (owner >= 0 && owner < PARTS) view[owner].forget_line(addr);
      regs.wb_error(addr, edge_now);
    endfunction

    function void fill_error(int part, laddr_t addr, int edge_now);
      regs.fill_error(part, addr, edge_now);
    endfunction
  endclass

endpackage
