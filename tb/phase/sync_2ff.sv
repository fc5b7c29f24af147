// Two-flop synchronizer with a decision offset, for the phase simulation only

module sync_2ff #(
    parameter WIDTH = 1
) (
    input              clk,
    input  [WIDTH-1:0] d,
    output [WIDTH-1:0] q
);

    reg [WIDTH-1:0] stage1_q;
    reg [WIDTH-1:0] stage2_q;
    reg [WIDTH-1:0] d_late;
    integer         lane;
    integer         offset_ps;

    // Only the Gray pointer synchronizers of the lane receivers take an offset
    initial begin
        lane = lane_of($sformatf("%m"));
        offset_ps = 0;
        if (lane >= 0)
            take_offset();
    end

    // Lane k from u_rx<k>.u_gray_sync, else -1
    function integer lane_of(input string path);
        integer i;
        begin
            lane_of = -1;
            for (i = 0; i + 16 < path.len(); i = i + 1)
                if (path.substr(i, i + 3) == "u_rx" && path.substr(i + 5, i + 16) == ".u_gray_sync")
                    lane_of = path.getc(i + 4) - "0";
        end
    endfunction

    // A +offset<k>_ps plusarg wins over the offsets file. The file's values
    // are rounded to whole ps, the time step of the simulation.
    task take_offset;
        string  file_name, corner, kind, row, row_corner, source;
        integer value, file, row_lane, fields, found;
        real    late, early;
        begin
            source = "none given, 0";
            if (!$value$plusargs("offset_kind=%s", kind))
                kind = "late";
            if ($value$plusargs("offsets_file=%s", file_name)) begin
                if (!$value$plusargs("corner=%s", corner)) begin
                    problem($sformatf("+offsets_file=%s without +corner", file_name));
                end else if (kind != "late" && kind != "early") begin
                    problem($sformatf("+offset_kind=%s, expected late or early", kind));
                end else begin
                    file = $fopen(file_name, "r");
                    found = 0;
                    if (file == 0)
                        problem($sformatf("offsets file %s cannot be read", file_name));
                    else begin
                        while ($fgets(row, file) > 0) begin
                            if (row == "\n" || row.substr(0, 0) == "#")
                                continue;
                            fields = $sscanf(row, "%s %d %f %f", row_corner, row_lane, late, early);
                            if (fields != 4)
                                problem($sformatf("offsets file %s: unreadable line '%s'", file_name,
                                                  row.substr(0, row.len() - 2)));
                            else if (row_corner == corner && row_lane == lane) begin
                                offset_ps = (kind == "late") ? $rtoi(late + (late < 0 ? -0.5 : 0.5))
                                                             : $rtoi(early + (early < 0 ? -0.5 : 0.5));
                                found = found + 1;
                            end
                        end
                        $fclose(file);
                        if (found != 1)
                            problem($sformatf("offsets file %s has %0d lines for corner %s lane %0d", file_name,
                                              found, corner, lane));
                        source = $sformatf("%s, corner %s, %s column", file_name, corner, kind);
                    end
                end
            end
            if ($value$plusargs($sformatf("offset%0d_ps=%%d", lane), value)) begin
                offset_ps = value;
                source = $sformatf("+offset%0d_ps", lane);
            end
            achillea_lin_bench::gray_model[lane] = 1'b1;
            achillea_lin_bench::gray_offset_ps[lane] = offset_ps;
            achillea_lin_bench::gray_offset_source[lane] = source;
        end
    endtask

    // The first problem found stops the phase run
    task problem(input string text);
        begin
            if (achillea_lin_bench::gray_model_problem == "")
                achillea_lin_bench::gray_model_problem = text;
        end
    endtask

    // A positive offset delays D on its way to the first stage, a negative
    // one the first stage's clock. The delay on D is a transport delay, so a
    // pointer change is never swallowed.
    always @(d)
        d_late <= #((offset_ps > 0 ? offset_ps : 0) / 1000.0) d;

    always @(posedge clk) begin
        if (offset_ps < 0) begin
            #(-offset_ps / 1000.0);
            stage1_q <= d;
        end else if (offset_ps > 0) begin
            stage1_q <= d_late;
        end else begin
            stage1_q <= d;
        end
    end

    always @(posedge clk) begin
        stage2_q <= stage1_q;
    end

    assign q = stage2_q;

endmodule
