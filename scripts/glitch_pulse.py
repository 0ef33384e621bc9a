#!/usr/bin/env python3
import argparse
from pathlib import Path

# A buffer and an XOR with a delay of 0.2 ns each, given pulses from 0.1 ns
# to 0.3 ns at their inputs.
BENCH = """`timescale 1ns/1ps
module pulse_tb;
  reg a = 0;
  reg b = 0;
  wire buffered;
  wire crossed;
  integer buffered_rises = 0;
  integer crossed_rises = 0;
  integer unknown = 0;

  sg13g2_buf_1 u_buffer (.A(a), .X(buffered));
  sg13g2_xor2_1 u_xor (.A(a), .B(b), .X(crossed));

  always @(posedge buffered) buffered_rises = buffered_rises + 1;
  always @(posedge crossed) crossed_rises = crossed_rises + 1;
  always @(buffered or crossed) if (buffered === 1'bx || crossed === 1'bx) unknown = unknown + 1;

  task automatic pulse(input real width);
    buffered_rises = 0;
    crossed_rises = 0;
    unknown = 0;
    #5 a = 1;
    #(width) a = 0;
    #5 $display("PULSE width %0.3f ns buffer rises %0d xor rises %0d unknown %0d", width, buffered_rises,
                crossed_rises, unknown);
  endtask

  initial begin
    pulse(0.1);
    pulse(0.15);
    pulse(0.19);
    pulse(0.2);
    pulse(0.21);
    pulse(0.3);
    #1 $display("PULSE DONE");
    $finish;
  end
endmodule
"""

CELL = """ (CELL
  (CELLTYPE "{cell}")
  (INSTANCE {instance})
  (DELAY
{limits}   (ABSOLUTE
{paths}   )
  )
 )
"""

VARIANTS = {
    "plain": "",
    "pathpulse": "   (PATHPULSE {input} X (0) (0))\n",
    "pathpulsepercent": "   (PATHPULSEPERCENT {input} X (0) (0))\n",
    "pathpulse_global": "   (PATHPULSE (0) (0))\n",
}


def delay_file(variant):
    cells = []
    for cell, instance, inputs in (("sg13g2_buf_1", "u_buffer", ["A"]), ("sg13g2_xor2_1", "u_xor", ["A", "B"])):
        limits = "".join(VARIANTS[variant].format(input=name) for name in inputs)
        if variant == "pathpulse_global":
            limits = VARIANTS[variant]
        paths = "".join(f"    (IOPATH {name} X (0.200:0.200:0.200) (0.200:0.200:0.200))\n" for name in inputs)
        cells.append(CELL.format(cell=cell, instance=instance, limits=limits, paths=paths))
    return ("(DELAYFILE\n (SDFVERSION \"3.0\")\n (DESIGN \"pulse_tb\")\n (DIVIDER .)\n (TIMESCALE 1ns)\n"
            + "".join(cells) + ")\n")


def main():
    parser = argparse.ArgumentParser(description="Pulse rule cases of the simulator.")
    parser.add_argument("--folder", required=True, help="writes the small case here")
    arguments = parser.parse_args()
    folder = Path(arguments.folder)
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "pulse_tb.sv").write_text(BENCH)
    for variant in VARIANTS:
        (folder / f"{variant}.sdf").write_text(delay_file(variant))


if __name__ == "__main__":
    main()
