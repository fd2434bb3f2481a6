# python3 tests/mutants/mutate.py NUMBER OUT_FOLDER
# copies the RTL files of design.json under OUT_FOLDER with one mutant of the release 1.1 draw
# applied (NUMBER as in the sign-off mutant table, or none), and lists them in OUT_FOLDER/files.f
import json
import pathlib
import sys

# the core-ready synchronizer's second stage without its reset, for that one instance only
SYNC_UNRESET = """module tdec_sync_unreset #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= '0;
    end else begin
      stage1 <= d;
    end
  end

  always_ff @(posedge clk) begin
    q <= stage1;
  end

endmodule
"""

# number: edits as (file, text, replacement), each text found exactly once
MUTANTS = {
    "none": [],
    "1": [("rtl/tdec_combiner.sv",
           "assign tail = head + count[1:0];",
           "assign tail = (head + count[1:0]) | 2'd1;")],
    "7": [("rtl/tdec_scheduler.sv",
           "assign clear_phase = (state == CLEAR) | (state == CANCEL);",
           "assign clear_phase = !(state == CLEAR) | (state == CANCEL);")],
    "15": [("rtl/tdec_combine_buffer.sv",
            "assign request   = clear_busy | take_combiner | take_loader;",
            "assign request   = (m == 1) ? 1'b1 : (clear_busy | take_combiner | take_loader);")],
    "30": [("rtl/tdec_apb_slave.sv",
            "tdec_sync u_sync_core_ready (",
            "tdec_sync_unreset u_sync_core_ready (")],
    # the sign-off mutant inverts the constant 0 that hi_abort_next takes on a stop in SETUP, DERIVE,
    # CLEAR or CANCEL (the table names the line of the CANCEL branch)
    "103": [("rtl/tdec_scheduler.sv",
             "        SETUP, DERIVE: begin\n          state_next = IDLE;\n",
             "        SETUP, DERIVE: begin\n          state_next = IDLE;\n          hi_abort_next = 1'b1;\n"),
            ("rtl/tdec_scheduler.sv",
             "state_next = CANCEL;",
             "state_next = CANCEL;\n          hi_abort_next = 1'b1;")],
}
EXTRA_FILES = {"30": {"rtl/tdec_sync_unreset.sv": SYNC_UNRESET}}


def main():
    number = sys.argv[1]
    out = pathlib.Path(sys.argv[2]).resolve()
    design = json.loads(pathlib.Path("design.json").read_text())
    files = list(design["files"])
    texts = {name: pathlib.Path(name).read_text() for name in files}

    for name, text, replacement in MUTANTS[number]:
        found = texts[name].count(text)
        if found != 1:
            sys.exit(f"{name}: '{text}' found {found} times, expected once")
        texts[name] = texts[name].replace(text, replacement)

    for name, text in EXTRA_FILES.get(number, {}).items():
        files.insert(0, name)
        texts[name] = text

    for name in files:
        path = out / name
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(texts[name])
    (out / "files.f").write_text("".join(f"{out / name}\n" for name in files))


if __name__ == "__main__":
    main()
