# Path from clk_fh to clk_smp

import sys

from built_file import write_lines

DEF = "build/flow/blowhole_duc_final.def"
# The DAC transport's loaded flop (clk_smp) takes the ingress head_valid flop (clk_fh)
SOURCE = "( u_ingress.head_valid$_SDFFE_PP0P_ QN )"
TARGET = "( u_dac_tx.loaded$_SDFF_PP0_ D )"


def main():
    with open(DEF) as stream:
        lines = stream.readlines()

    # Find both pins in the nets
    inside = False
    header = None
    source_net = None
    target_lines = []
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            break
        if not inside:
            continue
        if line.startswith("    - "):
            header = index
        if SOURCE in line:
            source_net = header
        if TARGET in line:
            target_lines.append(index)
    if source_net is None or len(target_lines) != 1:
        print(f"fault: FAIL, {SOURCE} or {TARGET} is not on exactly one net of {DEF}")
        return 1

    # Move the target pin onto the source net
    lines[target_lines[0]] = lines[target_lines[0]].replace(" " + TARGET, "", 1)
    name = lines[source_net].split()[1]
    lines[source_net] = lines[source_net].replace(f"- {name} ", f"- {name} {TARGET} ", 1)
    lines.insert(1, "# Path from clk_fh to clk_smp planted by tests/cases/faults/fh_smp_path.py\n")
    write_lines(DEF, lines)
    print(f"fault: {TARGET} moved onto net {name}, driven by {SOURCE}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
