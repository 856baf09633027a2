// Dose update. The lane products are registered on arrival and summed in
// carry-save form. A lane flags a product a cycle ahead, so the target's
// last product starts the read of its store word in the cycle it arrives.
// The sum and carry are subtracted from E << 16 in one step and scaled, and
// the new dose is written back a fixed number of cycles later with the
// word's other entry, whose dose may come from the in-flight table. In the
// load the same scaling forms each shot's initial dose.
module update #(
  parameter int LANES = 4,
  parameter int PORTS = 1
) (
  input  logic clk,
  input  logic rst_n,

  // lane products
  input  logic [LANES-1:0] product_ahead,
  input  logic [LANES-1:0] product_valid,
  input  logic signed [LANES-1:0][pds_pkg::PRODUCT_W-1:0] product,
  input  logic [LANES-1:0][pds_pkg::LANE_INFO_W-1:0] product_info,

  // dose store
  output logic [1:0] store_ce,
  output logic [1:0] store_we,
  output logic [1:0][7:0] store_addr,
  output logic [127:0] store_wdata,
  input  logic [1:0][127:0] dose_rdata_q,

  // in-flight table
  output logic [pds_pkg::TAG_W-1:0] partner_tag,
  input  logic partner_from_slot,
  input  logic [pds_pkg::TAG_W-1:0] partner_slot,
  output logic [pds_pkg::TAG_W-1:0] merge_slot,
  input  logic [15:0] merge_dose,
  output logic complete_valid,
  output logic [pds_pkg::TAG_W-1:0] complete_tag,
  output logic [15:0] complete_dose,

  // initial doses of the load
  input  logic load_valid,
  input  logic [19:0] load_recip,
  input  logic [27:0] load_target,
  output logic entry_valid,
  output logic [63:0] entry,

  // clamp count of the window
  input  logic count_clear,
  output logic [15:0] clamp_count
);

  import pds_pkg::*;

  typedef struct packed {
    logic load;
    logic from_slot;
    logic [TAG_W-1:0] slot;
    logic [TAG_W-1:0] tag;
    logic [INDEX_W-1:0] index;
    logic [63:0] partner;
    logic [19:0] recip;
    logic [27:0] target;
  } finish_t;

  localparam int FINISH_W = $bits(finish_t);

  // A carry-save pair has a value only as the sum of its halves modulo
  // 2^SUM_W, and neither half has a sign of its own. The pair is therefore
  // kept as wide as the residual, and the residual is formed modulo the
  // same width with no half widened. Every sum of a target's products fits
  // in ACC_W bits and every residual in RESIDUAL_W, so the residual is exact.
  localparam int SUM_W = RESIDUAL_W;

  logic [LANES-1:0] accumulate;
  logic [LANES-1:0] last_product;
  logic [LANES-1:0] last_ahead;
  logic [PRODUCT_W-1:0] lane_term [PORTS][LANES];
  logic [LANES-1:0][INDEX_W-1:0] lane_index;
  logic [LANES-1:0][TAG_W-1:0] lane_tag;
  logic [PRODUCT_W-1:0] bus [PORTS];
  logic any_product;
  logic last;
  logic last_next;
  logic [INDEX_W-1:0] last_index;
  logic [TAG_W-1:0] last_tag;

  logic [PRODUCT_W-1:0] term_q [PORTS];
  logic [SUM_W-1:0] term [PORTS];
  logic any_q;
  logic last_q;
  logic [INDEX_W-1:0] last_index_q;
  logic [TAG_W-1:0] last_tag_q;

  logic first_q;
  logic [SUM_W-1:0] acc_sum_q;
  logic [SUM_W-1:0] acc_carry_q;
  logic [SUM_W-1:0] base_sum;
  logic [SUM_W-1:0] base_carry;
  logic [SUM_W-1:0] next_sum;
  logic [SUM_W-1:0] next_carry;

  logic resolve_q;
  logic [INDEX_W-1:0] resolve_index_q;
  logic [TAG_W-1:0] resolve_tag_q;
  logic residual_q;
  logic [INDEX_W-1:0] residual_index_q;
  logic [TAG_W-1:0] residual_tag_q;
  logic from_slot_q;
  logic [TAG_W-1:0] slot_q;

  logic [127:0] word;
  logic [47:0] own_entry;
  logic [63:0] other_entry;
  logic signed [RESIDUAL_W-1:0] residual;
  logic scale_valid;

  finish_t finish_in;

  logic out_valid;
  logic [15:0] out_dose;
  logic out_clamp;
  logic [FINISH_W-1:0] out_info;
  finish_t done;
  logic [63:0] new_entry;
  logic [63:0] kept_entry;
  logic [15:0] kept_dose;

  logic [1:0] read_ce;
  logic [1:0] write_ce;

  // Product selection
  // Empty slots and the self pairs of the load carry the empty flag and
  // add nothing. At most one product a port arrives in a cycle. A lane's
  // info is valid from the cycle ahead of its product on, and the index and
  // tag of a last product are taken in that cycle.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_product
    assign accumulate[lane] = product_valid[lane] & ~product_info[lane][INFO_EMPTY];
    assign last_product[lane] = product_valid[lane] & product_info[lane][INFO_LAST];
    assign last_ahead[lane] = product_ahead[lane] & product_info[lane][INFO_LAST];
    for (genvar port = 0; port < PORTS; port++) begin : g_port
      assign lane_term[port][lane] = (accumulate[lane] && product_info[lane][INFO_PORT] == port[0])
                                   ? product[lane] : '0;
    end
    assign lane_index[lane] = last_ahead[lane] ? product_info[lane][INFO_INDEX_LSB +: INDEX_W] : '0;
    assign lane_tag[lane] = last_ahead[lane] ? product_info[lane][INFO_TAG_LSB +: TAG_W] : '0;
  end

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      bus[port] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        bus[port] = bus[port] | lane_term[port][lane];
      end
    end
    last_index = '0;
    last_tag = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      last_index = last_index | lane_index[lane];
      last_tag = last_tag | lane_tag[lane];
    end
  end

  assign any_product = |accumulate;
  assign last = |last_product;
  assign last_next = |last_ahead;

  // Input registers
  // The lanes sit at the ends of the die, so their products are registered
  // here before they reach any logic of width. The registers load in every
  // cycle and hold zero terms when no product arrives. last_q is set in
  // the cycle of the last product itself.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      any_q <= 1'b0;
      last_q <= 1'b0;
    end else begin
      any_q <= any_product;
      last_q <= last_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      term_q[port] <= bus[port];
    end
    last_index_q <= last_index;
    last_tag_q <= last_tag;
  end

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      term[port] = SUM_W'($signed(term_q[port]));
    end
  end

  // Carry-save sum
  // The sum registers load in every cycle. A zero term keeps the value of
  // sum plus carry, so they need no enable, and the first product of a
  // target starts from zero, so they need no reset either.
  assign base_sum = first_q ? '0 : acc_sum_q;
  assign base_carry = first_q ? '0 : acc_carry_q;

  if (PORTS == 1) begin : g_three
    assign next_sum = base_sum ^ base_carry ^ term[0];
    assign next_carry = ((base_sum & base_carry) | (base_sum & term[0]) | (base_carry & term[0])) << 1;
  end else begin : g_four
    logic [SUM_W-1:0] half_sum;
    logic [SUM_W-1:0] half_carry;
    assign half_sum = base_sum ^ base_carry ^ term[0];
    assign half_carry = ((base_sum & base_carry) | (base_sum & term[0]) | (base_carry & term[0])) << 1;
    assign next_sum = half_sum ^ half_carry ^ term[1];
    assign next_carry = ((half_sum & half_carry) | (half_sum & term[1]) | (half_carry & term[1])) << 1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_q <= 1'b1;
    end else if (resolve_q) begin
      first_q <= 1'b1;
    end else if (any_q) begin
      first_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    acc_sum_q <= next_sum;
    acc_carry_q <= next_carry;
  end

  // Target word read, in the cycle of the last product
  always_comb begin
    for (int macro = 0; macro < 2; macro++) begin
      read_ce[macro] = last_q & (last_index_q[1] == macro[0]);
    end
  end

  // Resolve the sum
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resolve_q <= 1'b0;
      residual_q <= 1'b0;
    end else begin
      resolve_q <= last_q;
      residual_q <= resolve_q;
    end
  end

  always_ff @(posedge clk) begin
    if (last_q) begin
      resolve_index_q <= last_index_q;
      resolve_tag_q <= last_tag_q;
    end
    if (resolve_q) begin
      residual_index_q <= resolve_index_q;
      residual_tag_q <= resolve_tag_q;
      from_slot_q <= partner_from_slot;
      slot_q <= partner_slot;
    end
  end

  assign partner_tag = resolve_tag_q;

  // Residual r = (E << 16) - sum - carry, modulo 2^RESIDUAL_W
  // The last term is in the sum registers from the residual cycle on. In
  // the load they hold zero, because no product is accumulated there.
  assign word = dose_rdata_q[residual_index_q[1]];
  assign own_entry = residual_index_q[0] ? word[64 +: D_LSB] : word[D_LSB-1:0];
  assign other_entry = residual_index_q[0] ? word[63:0] : word[127:64];

  // A load request scales E << 16 with nothing subtracted. Load and sweeps
  // never overlap.
  assign finish_in.load = load_valid;
  assign finish_in.from_slot = from_slot_q;
  assign finish_in.slot = slot_q;
  assign finish_in.tag = residual_tag_q;
  assign finish_in.index = residual_index_q;
  assign finish_in.partner = other_entry;
  assign finish_in.recip = load_valid ? load_recip : own_entry[R_LSB +: 20];
  assign finish_in.target = load_valid ? load_target : own_entry[E_LSB +: 28];

  assign residual = $signed({13'b0, finish_in.target, 16'b0} - acc_sum_q - acc_carry_q);
  assign scale_valid = residual_q | load_valid;

  // The residual goes straight into the input registers of the scaling
  scale_round #(
    .INFO_W (FINISH_W)
  ) u_scale (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (scale_valid),
    .in_residual (residual),
    .in_r        (finish_in.recip),
    .in_info     (finish_in),
    .out_valid   (out_valid),
    .out_dose    (out_dose),
    .out_clamp   (out_clamp),
    .out_info    (out_info)
  );

  // Whole-word write
  assign done = out_info;
  assign merge_slot = done.slot;
  assign kept_dose = done.from_slot ? merge_dose : done.partner[D_LSB +: 16];
  assign kept_entry = {kept_dose, done.partner[D_LSB-1:0]};
  assign new_entry = {out_dose, done.recip, done.target};
  assign store_wdata = done.index[0] ? {new_entry, kept_entry} : {kept_entry, new_entry};

  always_comb begin
    for (int macro = 0; macro < 2; macro++) begin
      write_ce[macro] = out_valid & ~done.load & (done.index[1] == macro[0]);
      store_ce[macro] = read_ce[macro] | write_ce[macro];
      store_we[macro] = write_ce[macro];
      store_addr[macro] = write_ce[macro] ? done.index[9:2] : last_index_q[9:2];
    end
  end

  assign complete_valid = out_valid & ~done.load;
  assign complete_tag = done.tag;
  assign complete_dose = out_dose;

  assign entry_valid = out_valid & done.load;
  assign entry = new_entry;

  // Clamp count, initial doses and all sweeps
  always_ff @(posedge clk) begin
    if (!rst_n || count_clear) begin
      clamp_count <= '0;
    end else if (out_valid && out_clamp && clamp_count != 16'hFFFF) begin
      clamp_count <= clamp_count + 16'd1;
    end
  end

  // Every dose is written exactly UPDATE_WRITE_DELAY cycles, at most 8,
  // after its target's last product reaches update, the target word is read
  // in the cycle of that product, and a macro never reads in the cycle it
  // is written.
  dose_latency_bound: assert property (@(posedge clk) UPDATE_WRITE_DELAY <= 8);
  dose_latency: assert property (@(posedge clk) disable iff (!rst_n)
    !out_valid || done.load || ($past(last, UPDATE_WRITE_DELAY) && done.tag == $past(last_tag, UPDATE_WRITE_DELAY + 1)));
  target_read: assert property (@(posedge clk) disable iff (!rst_n)
    (|read_ce) == last);
  load_apart: assert property (@(posedge clk) disable iff (!rst_n)
    !(load_valid && residual_q));
  no_read_on_write: assert property (@(posedge clk) disable iff (!rst_n)
    (read_ce & write_ce) == 2'b00);

endmodule
