// Repartition engine, which also clears the tags after reset.
module l1d_repart (
  input  logic          clk,
  input  logic          rst_n,

  // link
  input  logic          repart_valid,
  output logic          repart_ready,
  input  logic [1:0]    repart_way,
  input  logic          repart_spm,
  output logic          repart_busy,
  output logic [3:0]    way_spm,
  output logic          init_done,

  // arbiter
  output logic [3:0]    tag_we,
  output logic [5:0]    tag_set,
  input  logic [3:0]    tag_grant,
  output logic [3:0]    hold,
  output logic [3:0]    hold_req,
  output logic          urgent,
  input  logic          hold_grant,

  // pipeline state
  input  logic [3:0]    store_way_busy,
  output logic [5:0]    dirty_set,
  input  logic [3:0]    dirty,
  input  logic [3:0]    fill_ways,       // way that the miss unit fills

  // flush line reads
  output logic          flush_ask,       // the engine asks for a victim-buffer entry
  input  logic          flush_granted,   // an entry is reserved for the next flush line
  output logic          flush_req,
  output logic [1:0]    flush_way,
  output logic [5:0]    flush_set,
  input  logic          flush_done,
  input  logic          flush_outstanding,
  output logic [3:0]    walk_ways
);

  typedef enum logic [3:0] {
    INIT,
    IDLE,
    CLEAR,       // scratchpad to cache: write every tag invalid
    RESERVE,     // cache to scratchpad: a dirty line gets its entry, one set at a time
    REQUEST,     // ask for the way
    WAIT,
    FLUSH,
    INVALIDATE,
    LEAVE        // every flush line has left the partition
  } state_t;

  state_t     state;
  logic       command_valid;   // a command was taken at the last edge
  logic [1:0] way;             // command register
  logic       target_spm;      // command register
  logic [5:0] set;
  logic [4:0] wait_count;
  logic       holding;
  logic       walking;         // the way takes no new fill
  logic       visiting;        // no fill into the way is left, so sets are visited
  logic [3:0] way_bit;
  logic       written;
  logic       finish;

  assign way_bit = 4'b1 << way;
  assign written = (tag_grant & tag_we) == tag_we;

  // OUTPUTS TO THE PIPELINE
  assign tag_set   = set;
  assign dirty_set = set;
  assign flush_way = way;
  assign flush_set = set;

  always_comb begin
    case (state)
      INIT:       tag_we = 4'b1111;
      CLEAR:      tag_we = way_bit;
      INVALIDATE: tag_we = way_bit;
      default:    tag_we = 4'b0;
    endcase
  end

  assign hold_req  = state == REQUEST ? way_bit : 4'b0;
  assign urgent    = wait_count[4];
  assign hold      = holding ? way_bit : 4'b0;
  assign flush_ask = (state == RESERVE && visiting && dirty[way]) || state == FLUSH;
  assign flush_req = state == FLUSH;
  assign walk_ways = walking ? way_bit : 4'b0;

  // COMMAND REGISTER
  // While ready, the command register follows the link, and the engine acts on a command in the
  // cycle after the handshake. Ready and busy change at the handshake itself, so busy covers
  // the command from the edge that takes it, and a command for the mode the way already has
  // shows busy for one cycle. The register is reset: left free, its way bits became the select of
  // shared logic in the synthesized netlist, whose cell models gave the set counter an unknown value
  // at the first edge after reset although every selected input was equal (reset simulation).
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      way        <= 2'd0;
      target_spm <= 1'b0;
    end else if (repart_ready) begin
      way        <= repart_way;
      target_spm <= repart_spm;
    end
  end

  assign finish = (state == INIT && written && set == 6'd63)
               || (state == IDLE && command_valid && target_spm == way_spm[way])
               || (state == CLEAR && written && set == 6'd63)
               || (state == LEAVE && !flush_outstanding);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      repart_ready  <= 1'b0;
      repart_busy   <= 1'b0;
    end else begin
      command_valid <= repart_valid && repart_ready;
      if (repart_ready) begin
        repart_ready <= !repart_valid;
        repart_busy  <= repart_valid;
      end else if (finish) begin
        repart_ready <= 1'b1;
        repart_busy  <= 1'b0;
      end
    end
  end

  // ENGINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= INIT;
      set        <= 6'd0;
      way_spm    <= 4'b0;
      init_done  <= 1'b0;
      holding    <= 1'b0;
      walking    <= 1'b0;
      visiting   <= 1'b0;
      wait_count <= 5'd0;
    end else begin
      case (state)
        INIT: begin
          if (written) begin
            set <= set + 6'd1;
            if (set == 6'd63) begin
              state     <= IDLE;
              init_done <= 1'b1;
            end
          end
        end

        IDLE: begin
          if (command_valid && target_spm != way_spm[way]) begin
            wait_count <= 5'd0;
            if (target_spm) begin
              state   <= RESERVE;
              walking <= 1'b1;
            end else begin
              state <= CLEAR;
            end
          end
        end

        CLEAR: begin
          if (written) begin
            set <= set + 6'd1;
            if (set == 6'd63) begin
              way_spm[way] <= 1'b0;
              state        <= IDLE;
            end
          end
        end

        // A miss may have chosen this way before the walk closed it to fills, so the first set
        // waits until that fill has written the way. The entry for a dirty line is reserved
        // before the way is held, because every cache lookup reads the way's tag.
        RESERVE: begin
          if (!visiting) begin
            visiting <= (fill_ways & way_bit) == 4'b0;
          end else if (!dirty[way] || flush_granted) begin
            state <= REQUEST;
          end
        end

        REQUEST: begin
          if (hold_grant) begin
            holding <= 1'b1;
            state   <= WAIT;
          end else if (dirty[way] && !flush_granted) begin
            state <= RESERVE;
          end else if (!urgent) begin
            wait_count <= wait_count + 5'd1;
          end
        end

        // The store that was in S2 at the grant has entered the buffer by now.
        WAIT: begin
          if (!store_way_busy[way] && dirty[way]) begin
            state <= FLUSH;
          end else if (!store_way_busy[way]) begin
            state <= INVALIDATE;
          end
        end

        // A store that made the line dirty after the check leaves the entry to be asked for here,
        // with the way held. The miss unit reads the line once the entry is reserved.
        FLUSH: begin
          if (flush_done) begin
            state <= INVALIDATE;
          end
        end

        INVALIDATE: begin
          if (written) begin
            holding    <= 1'b0;
            wait_count <= 5'd0;
            set        <= set + 6'd1;
            if (set == 6'd63) begin
              state <= LEAVE;
            end else begin
              state <= RESERVE;
            end
          end
        end

        LEAVE: begin
          if (!flush_outstanding) begin
            way_spm[way] <= 1'b1;
            walking      <= 1'b0;
            visiting     <= 1'b0;
            state        <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
