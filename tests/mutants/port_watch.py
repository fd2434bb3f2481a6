# python3 tests/mutants/port_watch.py rtl/tdec.sv OUT.sv
# writes a monitor bound into tdec that prints every output port at each falling edge of clk
# and of apb_pclk, after that clock's count of rising edges (+port_trace=FILE names the trace)
import pathlib
import re
import sys

PORT = re.compile(r"^\s*output\s+logic\s*(\[[^\]]+\])?\s*(\w+)\s*,?\s*$", re.M)


def main():
    source = pathlib.Path(sys.argv[1]).read_text()
    header = source[source.index("module tdec"):source.index(");")]
    ports = PORT.findall(header)
    if not ports:
        sys.exit("no output port found")

    names = [name for _, name in ports]
    inputs = ",\n".join(f"  input logic {width + ' ' if width else ''}{name}" for width, name in ports)
    fields = " ".join("%h" for _ in names)
    values = ", ".join(names)

    text = f"""module tdec_port_watch (
  input logic clk,
  input logic apb_pclk,
{inputs}
);

  int     file;
  longint core_edges;
  longint apb_edges;

  initial begin
    string path;
    if (!$value$plusargs("port_trace=%s", path))
      path = "ports.trace";
    file = $fopen(path, "w");
    $fwrite(file, "# edge count {' '.join(names)}\\n");
    core_edges = 0;
    apb_edges = 0;
  end

  always @(posedge clk)
    core_edges++;

  always @(posedge apb_pclk)
    apb_edges++;

  always @(negedge clk) begin
    $fwrite(file, "clk %0d {fields}\\n", core_edges, {values});
    $fflush(file);
  end

  always @(negedge apb_pclk) begin
    $fwrite(file, "apb_pclk %0d {fields}\\n", apb_edges, {values});
    $fflush(file);
  end

  final
    $fclose(file);

endmodule

bind tdec tdec_port_watch u_port_watch (.*);
"""
    pathlib.Path(sys.argv[2]).write_text(text)


if __name__ == "__main__":
    main()
