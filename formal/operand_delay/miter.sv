// Released operand delay against the patched one, same inputs, scan held off
module operand_delay_miter #(
  parameter int ENTRIES = 5
) (
  input  logic         clk,
  input  logic         rst_lane_n,
  input  logic         entry,
  input  logic [167:0] entry_window,
  input  logic [5:0]   entry_subtile,
  input  logic [3:0]   entry_step,
  input  logic         entry_freeze
);

  // released unit
  logic [167:0] released_window;
  logic         released_valid;
  logic [167:0] released_update_window;
  logic [5:0]   released_subtile;
  logic [3:0]   released_step;
  logic         released_freeze;

  xeq_operand_delay_released u_released (
    .clk            (clk),
    .rst_lane_n     (rst_lane_n),
    .scan_en        (1'b0),
    .entry          (entry),
    .entry_window   (entry_window),
    .entry_subtile  (entry_subtile),
    .entry_step     (entry_step),
    .entry_freeze   (entry_freeze),
    .window         (released_window),
    .update_valid   (released_valid),
    .update_window  (released_update_window),
    .update_subtile (released_subtile),
    .update_step    (released_step),
    .update_freeze  (released_freeze)
  );

  // patched unit
  logic [167:0] patched_window;
  logic         patched_valid;
  logic [167:0] patched_update_window;
  logic [5:0]   patched_subtile;
  logic [3:0]   patched_step;
  logic         patched_freeze;

  xeq_operand_delay #(.ENTRIES(ENTRIES)) u_patched (
    .clk            (clk),
    .rst_lane_n     (rst_lane_n),
    .scan_en        (1'b0),
    .entry          (entry),
    .entry_window   (entry_window),
    .entry_subtile  (entry_subtile),
    .entry_step     (entry_step),
    .entry_freeze   (entry_freeze),
    .window         (patched_window),
    .update_valid   (patched_valid),
    .update_window  (patched_update_window),
    .update_subtile (patched_subtile),
    .update_step    (patched_step),
    .update_freeze  (patched_freeze)
  );

  // first cycle and first well
  logic first = 1'b1;
  logic loaded = 1'b0;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    if (entry)
      loaded <= 1'b1;
  end

  // Both units hold power-up values until the reset edge ends the first
  // cycle, and stage 1, which no reset sets, until the first well enters.
  always_comb begin
    if (first)
      assume (!rst_lane_n);

    if (!first)
      valid_equal: assert (patched_valid == released_valid);
    if (loaded)
      window_equal: assert (patched_window == released_window);
    if (!first && released_valid) begin
      update_window_equal: assert (patched_update_window == released_update_window);
      update_subtile_equal: assert (patched_subtile == released_subtile);
      update_step_equal: assert (patched_step == released_step);
      update_freeze_equal: assert (patched_freeze == released_freeze);
    end
  end

  // helper invariants
  // They are asserted like the outputs, so the induction proves them too. They
  // hold for any ENTRIES, so with a wrong entry count only the outputs fail.
  always_comb begin
    if (!first) begin
      helper_valid: assert (u_patched.valid == u_released.valid);
      helper_pointer: assert (u_patched.pointer != 0 && (u_patched.pointer & (u_patched.pointer - 1)) == 0);
      if (u_released.valid[0])
        helper_loaded: assert (loaded);
    end
    if (loaded)
      helper_stage_1: assert (u_patched.stage_1 == {u_released.g_stage[1].window_held, u_released.g_stage[1].subtile_held,
              u_released.g_stage[1].step_held, u_released.g_stage[1].freeze_held});
  end

  // entry written j wells before the newest against released stage 2 + j
  for (genvar j = 0; j < ((ENTRIES < 5) ? ENTRIES : 5); j++) begin : g_age
    for (genvar i = 0; i < ENTRIES; i++) begin : g_pointer
      localparam int WRITTEN = ((i - 1 - j) % ENTRIES + ENTRIES) % ENTRIES;

      always_comb
        if (!first && u_released.valid[j + 1] && u_patched.pointer[i])
          helper_entry: assert (u_patched.g_entry[WRITTEN].held == {u_released.g_stage[j + 2].window_held,
                  u_released.g_stage[j + 2].subtile_held, u_released.g_stage[j + 2].step_held,
                  u_released.g_stage[j + 2].freeze_held});
    end
  end

endmodule
