// ============================================================================
// mse_frame_lookup.sv
// SA lookup, commit, packet number tables and register operations
// ============================================================================
module mse_frame_lookup import mse_pkg::*; (
  input  logic             clk,
  input  logic             rst_n,

  // parser
  input  logic             request_valid,
  input  logic [7:0]       request_sa,
  input  logic             class_valid,
  input  logic             class_vxlan,
  input  logic             class_malformed,
  input  logic             class_frame,
  input  logic [15:0]      class_length,
  input  logic [15:0]      class_blocks,
  input  logic             class_ended,
  input  logic             class_bare,
  output logic             lookup_clear,
  output logic             arm_valid,
  output logic             arm_frame,
  output logic             arm_sc,

  // context request, broadcast arrival and release
  output logic             ctx_valid,
  output logic [7:0]       ctx_sa,
  output logic [63:0]      ctx_pn,
  output logic             ctx_tag,
  input  logic             context_arrived,
  input  logic             context_held,
  input  logic             context_sent,
  output logic             context_release,

  // decision to the inserter
  input  logic             decision_free,
  output logic             decision_valid,
  output logic             decision_encrypt,
  output logic             decision_tag,

  // frame order to the output
  output logic             resolve_valid,
  output logic [1:0]       resolve_kind,
  output logic             resolve_sc,

  // per slot record of the committed frame
  output logic [1:0][7:0]  record_tci,
  output logic [1:0][7:0]  record_short_length,
  output logic [1:0][31:0] record_pn,
  output logic [1:0][63:0] record_sci,
  output logic [1:0][15:0] record_length,
  output logic [1:0][15:0] record_blocks,
  output logic [1:0]       record_sc,

  // slot release
  input  logic [1:0]       slot_release,

  // register operations
  input  logic             cfg_valid,
  input  logic [2:0]       cfg_op,
  input  logic [7:0]       cfg_sa,
  input  logic             cfg_word,
  input  logic [63:0]      cfg_wdata,
  output logic             cfg_ack,
  output logic [31:0]      cfg_rdata,
  output logic             cfg_sa_valid
);

  localparam logic [1:0] RESOLVE_BYPASS  = 2'd0;
  localparam logic [1:0] RESOLVE_ENCRYPT = 2'd1;
  localparam logic [1:0] RESOLVE_DISCARD = 2'd2;
  localparam logic [1:0] RESOLVE_BARE    = 2'd3;

  localparam logic [1:0] LOOK_WAIT = 2'd0;
  localparam logic [1:0] LOOK_READ = 2'd1;
  localparam logic [1:0] LOOK_DONE = 2'd2;

  // --------------------------------------------------------------------------
  // SA attributes
  // --------------------------------------------------------------------------
  // bit 0 VALID, 2:1 AN, 3 SC, 4 ES, 5 SCB
  logic [SA_COUNT-1:0][5:0] attribute;
  logic       attribute_write;
  logic       valid_change;

  // --------------------------------------------------------------------------
  // Register operation state
  // --------------------------------------------------------------------------
  localparam logic [1:0] CFG_IDLE  = 2'd0;
  localparam logic [1:0] CFG_EXEC  = 2'd1;
  localparam logic [1:0] CFG_TABLE = 2'd2;
  localparam logic [1:0] CFG_READ  = 2'd3;

  // State registers keep the RTL's encoding, so that the layout's
  // registers answer to the RTL's one for one.
  (* fsm_encoding = "none" *) logic [1:0]  cfg_state;
  logic [2:0]  cfg_op_held;
  logic [7:0]  cfg_sa_held;
  logic        cfg_word_held;
  logic [63:0] cfg_wdata_held;
  logic [5:0]  cfg_attribute;
  logic        cfg_pn_op;
  logic        cfg_write_op;
  logic        cfg_table_go;
  logic        frame_uses_pn;
  logic        frame_uses_sci;
  logic [31:0] cfg_count;

  // --------------------------------------------------------------------------
  // Lookup record
  // --------------------------------------------------------------------------
  logic        record_busy;
  (* fsm_encoding = "none" *) logic [1:0]  look_state;
  logic [7:0]  look_sa;
  logic [15:0] look_sa_high;
  logic [15:0] look_sa_low;
  logic        look_stale;
  logic        look_classified;
  logic        look_malformed;
  logic        now_malformed;
  logic [3:0]        recent_change;
  logic [3:0][7:0]   recent_sa;
  logic        look_frame;
  logic [15:0] look_length;
  logic [15:0] look_blocks;
  logic [63:0] look_pn;
  logic [63:0] look_sci;
  logic        commit_tag;
  logic [2:0]  context_pending;
  logic [1:0]  slot_busy;
  logic        context_done;
  logic        class_now;
  logic        issue_read;
  logic        issue_now;
  logic        decide;
  logic        encrypt;
  logic        commit;
  logic        settled;
  logic        pn_advance;
  logic        cancel;
  logic [5:0]  look_attribute;
  logic [5:0]  look_attribute_table;
  logic        classified_now;
  logic [15:0] now_length;
  logic [15:0] now_blocks;
  logic        now_frame;

  // table ports
  logic        pn_enable;
  logic        pn_write;
  logic [7:0]  pn_address;
  logic [63:0] pn_write_data;
  logic [63:0] pn_read_data;
  logic        sci_enable;
  logic        sci_write;
  logic [7:0]  sci_address;
  logic [63:0] sci_write_data;
  logic [63:0] sci_read_data;

  // The tables are read at the request, never later, because the key and
  // PN must not be read after classification, when software may already
  // be replacing them. A request that finds the record idle reads at once.
  assign issue_now      = request_valid & !record_busy;
  assign issue_read     = (record_busy & (look_state == LOOK_WAIT)) | issue_now;
  // The record's SA selects its attribute through two one-hot halves, each
  // loaded with look_sa: the low half picks one entry in each group of 16,
  // the high half one group. Each select bit then drives 96 and 6 gates of
  // an and-or, where a binary select drove 768 multiplexers through a
  // buffer tree (run R22).
  always_comb begin
    logic [15:0][5:0] group_attribute;
    for (int high = 0; high < 16; high++) begin
      group_attribute[high] = 6'd0;
      for (int low = 0; low < 16; low++) begin
        group_attribute[high] = group_attribute[high]
                              | ({6{look_sa_low[low]}} & attribute[16 * high + low]);
      end
    end
    look_attribute_table = 6'd0;
    for (int high = 0; high < 16; high++) begin
      look_attribute_table = look_attribute_table | ({6{look_sa_high[high]}} & group_attribute[high]);
    end
  end
  assign encrypt        = look_attribute[0] & !look_stale & !now_malformed & (look_pn != {64{1'b1}});

  // A frame commits only after its broadcast has passed, so that no lane
  // sees the INFO message before its context.
  assign classified_now = look_classified | (class_valid & class_vxlan);
  assign now_length     = look_classified ? look_length : class_length;
  assign now_blocks     = look_classified ? look_blocks : class_blocks;
  assign now_frame      = look_classified ? look_frame : class_frame;
  assign now_malformed  = look_classified ? look_malformed : class_malformed;

  // The broadcast counts as done once no request is in flight at the top
  // and the held one, if any, has gone to the lanes.
  assign context_done = (context_pending == 3'd0) & !context_held;
  assign class_now    = class_valid & class_vxlan;

  // An encrypted frame that ends within the two beats after its classifying
  // beat has no secure data. Its decision waits one cycle for such an end,
  // and the frame is then committed without a slot: no broadcast wait, INFO,
  // END or ICV. A slot taken by it would move the next frame onto the slot
  // of the frame before, whose ICV is still on its way, and hold that
  // frame's broadcast. A later end before the SecTAG point keeps its slot.
  assign settled = look_classified | class_ended;
  assign decide  = record_busy & (look_state == LOOK_DONE) & classified_now & decision_free
                 & (!encrypt | (settled & (class_bare | context_done)));
  assign commit  = decide & encrypt & !class_bare;

  // The packet number is written back at classification, even when the
  // commit waits for its slot, so that a PN written by software after
  // classification is kept.
  assign pn_advance = class_now & record_busy & (look_state == LOOK_DONE) & !look_classified & encrypt;
  assign cancel = class_valid & !class_vxlan;

  assign lookup_clear = !record_busy
                      | ((look_state == LOOK_DONE) & decision_free & context_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_busy     <= 1'b0;
      look_state      <= LOOK_WAIT;
      look_classified <= 1'b0;
      look_stale      <= 1'b0;
    end else begin
      if (request_valid) begin
        record_busy     <= 1'b1;
        look_state      <= issue_now ? LOOK_READ : LOOK_WAIT;
        look_classified <= 1'b0;
        look_stale      <= |(recent_change & {recent_sa[3] == request_sa, recent_sa[2] == request_sa,
                                              recent_sa[1] == request_sa, recent_sa[0] == request_sa})
                         | (valid_change & (cfg_sa_held == request_sa));
      end else begin
        if (decide || cancel) begin
          record_busy <= 1'b0;
        end
        if (issue_read) begin
          look_state <= LOOK_READ;
        end else if (look_state == LOOK_READ) begin
          look_state <= LOOK_DONE;
        end
        if (class_now) begin
          look_classified <= 1'b1;
        end
        // The watch ends at classification. A write in that cycle takes
        // effect after it.
        if (valid_change && cfg_sa_held == look_sa && !look_classified && !class_now) begin
          look_stale <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      look_sa      <= request_sa;
      look_sa_high <= 16'(1) << request_sa[7:4];
      look_sa_low  <= 16'(1) << request_sa[3:0];
    end
    if (class_valid && class_vxlan) begin
      look_frame  <= class_frame;
      look_malformed <= class_malformed;
      look_length <= class_length;
      look_blocks <= class_blocks;
    end
    if (look_state == LOOK_READ) begin
      look_pn  <= pn_read_data;
      look_sci <= sci_read_data;
    end
  end

  // The record's attribute is a register behind the table's read. Until
  // classification it takes the value that the table holds in the next
  // cycle, with a write to the record's SA in this cycle forwarded, so it
  // equals attribute[look_sa] in every cycle in which look_sa held in the
  // cycle before. From classification on it keeps the value seen then, so
  // a decision taken later still follows the state at classification. The
  // record reads it at a decision, in LOOK_DONE, two or more cycles after
  // look_sa was loaded; a bypassed frame's resolve_sc and arm_sc, which may
  // be taken in the cycle after a request, are read only for encrypted
  // frames.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      look_attribute <= 6'd0;
    end else if (look_classified || class_now) begin
      look_attribute <= look_attribute;
    end else if (attribute_write && cfg_sa_held == look_sa) begin
      look_attribute <= attribute_written(look_attribute_table, cfg_wdata_held[5:0]);
    end else begin
      look_attribute <= look_attribute_table;
    end
  end

  // A VALID change counts from the cycle in which the first beat was taken,
  // which is three cycles before its request reaches the record.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recent_change <= 4'd0;
    end else begin
      recent_change <= {recent_change[2:0], valid_change};
    end
  end

  always_ff @(posedge clk) begin
    recent_sa <= {recent_sa[2:0], cfg_sa_held};
  end

  // context request, answered in order by one broadcast each
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_valid       <= 1'b0;
      context_pending <= 3'd0;
    end else begin
      ctx_valid       <= record_busy & (look_state == LOOK_READ);
      context_pending <= context_pending + {2'b00, record_busy & (look_state == LOOK_READ)}
                                         - {2'b00, context_arrived};
    end
  end

  // A broadcast goes on to the lanes only once the frame last committed to
  // its slot has its ICV in the ICV register, which needs every lane's
  // partial hash. Until then the top keeps it in its broadcast register,
  // and the stations pass it on later. The release is registered and looks one cycle ahead, through a
  // commit and a slot freed in this cycle.
  logic release_after_commit;
  logic release_kept;

  assign release_after_commit = !(slot_busy[!commit_tag] & !slot_release[!commit_tag]);
  assign release_kept         = !(slot_busy[commit_tag] & !slot_release[commit_tag]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_release <= 1'b1;
    end else begin
      context_release <= commit ? release_after_commit : release_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (look_state == LOOK_READ) begin
      ctx_sa  <= look_sa;
      ctx_tag <= commit_tag;
    end
  end

  // The packet number loads the record's register at every table read and
  // the output register only for a read that sends a context request, the
  // cycle before ctx_valid; the port then changes only with a request, and
  // each copy stands at its own loads.
  mse_frame_copy #(.WIDTH(64)) u_ctx_pn (
    .clk  (clk),
    .load (record_busy & (look_state == LOOK_READ)),
    .d    (pn_read_data),
    .q    (ctx_pn)
  );

  // --------------------------------------------------------------------------
  // Commit
  // --------------------------------------------------------------------------
  logic [7:0] tci;
  logic [7:0] short_length;

  assign tci          = {1'b0, look_attribute[4], look_attribute[3], look_attribute[5], 1'b1, 1'b1,
                         look_attribute[2:1]};
  assign short_length = (now_length < 16'd48) ? now_length[7:0] : 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_tag      <= 1'b0;
      slot_busy       <= 2'b00;
      decision_valid  <= 1'b0;
      resolve_valid   <= 1'b0;
      arm_valid       <= 1'b0;
    end else begin
      if (commit) begin
        commit_tag <= !commit_tag;
      end
      for (int tag = 0; tag < 2; tag++) begin
        if (commit && commit_tag == tag[0]) begin
          slot_busy[tag] <= 1'b1;
        end else if (slot_release[tag]) begin
          slot_busy[tag] <= 1'b0;
        end
      end
      decision_valid <= decide;
      resolve_valid  <= decide | cancel;
      arm_valid      <= commit;
    end
  end

  always_ff @(posedge clk) begin
    if (decide || cancel) begin
      decision_encrypt <= commit;
      decision_tag     <= commit_tag;
      resolve_kind     <= !decide ? RESOLVE_BYPASS
                        : !encrypt ? RESOLVE_DISCARD
                        : class_bare ? RESOLVE_BARE : RESOLVE_ENCRYPT;
      resolve_sc       <= look_attribute[3];
      arm_frame        <= now_frame;
      arm_sc           <= look_attribute[3];
    end
  end

  always_ff @(posedge clk) begin
    for (int tag = 0; tag < 2; tag++) begin
      if (commit && commit_tag == tag[0]) begin
        record_tci[tag]          <= tci;
        record_short_length[tag] <= short_length;
        record_pn[tag]           <= look_pn[31:0];
        record_sci[tag]          <= look_sci;
        record_length[tag]       <= now_length;
        record_blocks[tag]       <= now_blocks;
        record_sc[tag]           <= look_attribute[3];
      end
    end
  end

  // counters
  logic [31:0] count_encrypted;
  logic [31:0] count_bypassed;
  logic [31:0] count_discarded;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_encrypted <= 32'd0;
      count_bypassed  <= 32'd0;
      count_discarded <= 32'd0;
    end else begin
      if (decide && encrypt) begin
        count_encrypted <= count_encrypted + 32'd1;
      end
      if (decide && !encrypt) begin
        count_discarded <= count_discarded + 32'd1;
      end
      if (cancel) begin
        count_bypassed <= count_bypassed + 32'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Register operations
  // --------------------------------------------------------------------------
  assign cfg_attribute = attribute[cfg_sa_held];
  assign cfg_pn_op     = (cfg_op_held == CFG_READ_PN) | (cfg_op_held == CFG_WRITE_PN);
  assign cfg_write_op  = (cfg_op_held == CFG_WRITE_PN) | (cfg_op_held == CFG_WRITE_SCI);

  // frame accesses go first
  assign frame_uses_pn  = issue_read | pn_advance;
  assign frame_uses_sci = issue_read;
  assign cfg_table_go   = (cfg_state == CFG_TABLE) & (cfg_pn_op ? !frame_uses_pn : !frame_uses_sci);

  // A write to a valid SA changes only its VALID bit; the new VALID bit is
  // the written bit 0 either way.
  function automatic logic [5:0] attribute_written(input logic [5:0] old_value,
                                                   input logic [5:0] wdata);
    return old_value[0] ? {old_value[5:1], wdata[0]} : wdata;
  endfunction

  assign attribute_write = (cfg_state == CFG_EXEC) & (cfg_op_held == CFG_WRITE_ATTR);
  assign valid_change    = attribute_write & (cfg_wdata_held[0] != cfg_attribute[0]);

  always_comb begin
    case (cfg_sa_held[1:0])
      2'd0:    cfg_count = count_encrypted;
      2'd1:    cfg_count = count_bypassed;
      2'd2:    cfg_count = count_discarded;
      default: cfg_count = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_state <= CFG_IDLE;
      cfg_ack   <= 1'b0;
    end else begin
      cfg_ack <= 1'b0;
      case (cfg_state)
        CFG_IDLE: begin
          if (cfg_valid) begin
            cfg_state <= CFG_EXEC;
          end
        end
        CFG_EXEC: begin
          if (cfg_op_held == CFG_READ_PN || cfg_op_held == CFG_READ_SCI) begin
            cfg_state <= CFG_TABLE;
          end else if (cfg_write_op && !cfg_attribute[0]) begin
            cfg_state <= CFG_TABLE;
          end else begin
            cfg_state <= CFG_IDLE;
            cfg_ack   <= 1'b1;
          end
        end
        CFG_TABLE: begin
          if (cfg_table_go) begin
            if (cfg_write_op) begin
              cfg_state <= CFG_IDLE;
              cfg_ack   <= 1'b1;
            end else begin
              cfg_state <= CFG_READ;
            end
          end
        end
        default: begin
          cfg_state <= CFG_IDLE;
          cfg_ack   <= 1'b1;
        end
      endcase
    end
  end

  // The request is taken in every idle cycle, so the port's valid does not
  // fan out to the enables. Only the cycle with valid leaves idle.
  always_ff @(posedge clk) begin
    if (cfg_state == CFG_IDLE) begin
      cfg_op_held    <= cfg_op;
      cfg_sa_held    <= cfg_sa;
      cfg_word_held  <= cfg_word;
      cfg_wdata_held <= cfg_wdata;
    end
    if (cfg_state == CFG_EXEC) begin
      cfg_sa_valid <= cfg_attribute[0];
      case (cfg_op_held)
        CFG_READ_ATTR:  cfg_rdata <= {26'd0, cfg_attribute};
        CFG_READ_COUNT: cfg_rdata <= cfg_count;
        default:        cfg_rdata <= 32'd0;
      endcase
    end
    if (cfg_state == CFG_READ) begin
      if (cfg_pn_op) begin
        cfg_rdata <= cfg_word_held ? pn_read_data[63:32] : pn_read_data[31:0];
      end else begin
        cfg_rdata <= cfg_word_held ? sci_read_data[63:32] : sci_read_data[31:0];
      end
    end
  end

  // attribute writes take effect after the cycle of the write, so a
  // classification in that cycle sees the old value. Each entry forms its new value from its
  // own old value, which equals cfg_attribute when it is the one written, so
  // that the read multiplexer does not feed every entry.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int sa = 0; sa < SA_COUNT; sa++) begin
        attribute[sa] <= 6'd0;
      end
    end else if (attribute_write) begin
      for (int sa = 0; sa < SA_COUNT; sa++) begin
        if (cfg_sa_held == sa[7:0]) begin
          attribute[sa] <= attribute_written(attribute[sa], cfg_wdata_held[5:0]);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Packet number and SCI tables
  // --------------------------------------------------------------------------
  always_comb begin
    pn_enable     = 1'b0;
    pn_write      = 1'b0;
    pn_address    = look_sa;
    pn_write_data = look_pn + 64'd1;
    if (issue_read) begin
      pn_enable  = 1'b1;
      pn_address = issue_now ? request_sa : look_sa;
    end else if (pn_advance) begin
      pn_enable = 1'b1;
      pn_write  = 1'b1;
    end else if (cfg_table_go && cfg_pn_op) begin
      pn_enable     = 1'b1;
      pn_write      = cfg_write_op;
      pn_address    = cfg_sa_held;
      pn_write_data = cfg_wdata_held;
    end
  end

  always_comb begin
    sci_enable     = 1'b0;
    sci_write      = 1'b0;
    sci_address    = look_sa;
    sci_write_data = cfg_wdata_held;
    if (issue_read) begin
      sci_enable  = 1'b1;
      sci_address = issue_now ? request_sa : look_sa;
    end else if (cfg_table_go && !cfg_pn_op) begin
      sci_enable  = 1'b1;
      sci_write   = cfg_write_op;
      sci_address = cfg_sa_held;
    end
  end

  mse_sram_256x64 u_pn_table (
    .clk        (clk),
    .enable     (pn_enable),
    .write      (pn_write),
    .address    (pn_address),
    .write_data (pn_write_data),
    .read_data  (pn_read_data)
  );

  mse_sram_256x64 u_sci_table (
    .clk        (clk),
    .enable     (sci_enable),
    .write      (sci_write),
    .address    (sci_address),
    .write_data (sci_write_data),
    .read_data  (sci_read_data)
  );

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // SA state at classification, taken from the table itself, for the
  // decision's check below
  logic class_encrypt;

  always_ff @(posedge clk) begin
    if (class_now) begin
      class_encrypt <= attribute[look_sa][0] & !look_stale & !class_malformed & (look_pn != {64{1'b1}});
    end
  end

  // The checks start after the first full reset (mse_check_enable).
  logic checks_on;

  mse_check_enable u_check_enable (
    .clk       (clk),
    .rst_n     (rst_n),
    .checks_on (checks_on)
  );

  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!(request_valid && record_busy && !(decide || cancel)))
        else $error("lookup request while a frame is unresolved");
      assert (!(decide && cancel))
        else $error("two frames resolved in one cycle");
      assert (!(class_valid && class_vxlan && !record_busy))
        else $error("VXLAN classification without a lookup");
      assert (!(context_arrived && context_pending == 3'd0))
        else $error("broadcast without a context request");
      assert (!(decide && !look_classified) || look_attribute == look_attribute_table)
        else $error("record attribute differs from the table at a decision");
      assert (!record_busy || look_attribute_table == attribute[look_sa])
        else $error("one-hot SA select differs from the record's SA");
      assert (!(class_now && look_state != LOOK_DONE))
        else $error("frame classified before its lookup read the tables");
      assert (!(context_sent && slot_busy[commit_tag]))
        else $error("broadcast sent to a slot that a committed frame still uses");
      assert (!(commit && slot_busy[commit_tag]))
        else $error("frame committed to a slot that a committed frame still uses");
      assert (!(pn_advance && issue_read))
        else $error("packet number write-back and a table read in one cycle");
      assert (!(decide && look_classified) || encrypt == class_encrypt)
        else $error("decision differs from the SA state at classification");
    end
  end

endmodule
