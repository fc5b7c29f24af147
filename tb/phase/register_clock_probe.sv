// Register-file clock pins, reported to the testbench (RTL only)

// Bound into every stats_ram. The gate-level netlists have no stats_ram
// hierarchy, so this probe and its check run on the RTL alone.
module register_clock_probe (
  input rclk,
  input wclk
);

  int lane;
  int field;

  // Lane and field from the instance name u_ram_l<lane>_f<field>
  initial begin
    string path;
    path = $sformatf("%m");
    lane = -1;
    field = -1;
    for (int i = 0; i + 10 < path.len(); i++)
      if (path.substr(i, i + 6) == "u_ram_l" && path.substr(i + 8, i + 9) == "_f") begin
        lane = path.getc(i + 7) - "0";
        field = path.getc(i + 10) - "0";
      end
    if (lane < 0 || lane > 3 || field < 0 || field > 3) begin
      $display("BENCH FAIL: register-file probe %s has no lane and field in its name", path);
      $finish;
    end
  end

  always @(posedge rclk)
    if (achillea_lin_bench::current != null)
      achillea_lin_bench::current.register_clock(lane, field, achillea_lin_bench::READ_PORT);

  always @(posedge wclk)
    if (achillea_lin_bench::current != null)
      achillea_lin_bench::current.register_clock(lane, field, achillea_lin_bench::WRITE_PORT);

endmodule

bind stats_ram register_clock_probe u_register_clock_probe (
  .rclk (rclk),
  .wclk (wclk)
);
