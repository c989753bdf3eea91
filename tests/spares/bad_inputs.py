# ============================================================================
# bad_inputs.py  spare check on inputs broken on purpose
# ============================================================================

# Usage: bad_inputs.py --level LEVEL --def FINAL.def --list spares.tsv --out DIR
# Each case is derived from the given layout and list, and passes only when
# the check fails with a failure line that the good inputs do not give.

import argparse
import os
import re
import subprocess
import sys

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "spare_check.py")


def escape(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def run_check(level, def_path, list_path, report):
    result = subprocess.run([sys.executable, CHECK, "--level", level, "--def", def_path,
                             "--list", list_path, "--report", report],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    return result.returncode, [line for line in result.stdout.splitlines() if line.startswith("FAIL ")]


def move_cells(text, cells, dx):
    count = 0
    lines = text.split("\n")
    for index, line in enumerate(lines):
        match = re.match(r"\s*-\s+(\S+)\s+\S+.*?PLACED \( (-?\d+) (-?\d+) \)", line)
        if match and re.sub(r"\\(.)", r"\1", match.group(1)) in cells:
            x = int(match.group(2)) + dx
            lines[index] = line[:match.start(2)] + str(x) + line[match.end(2):]
            count += 1
    if count != len(cells):
        raise ValueError("moved %d of %d cells" % (count, len(cells)))
    return "\n".join(lines)


def edit_once(text, pattern, replacement):
    edited, count = re.subn(pattern, replacement, text, count=1)
    if count != 1:
        raise ValueError("no match for %s" % pattern)
    return edited


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--list", dest="list_path", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    status, good = run_check(args.level, args.def_path, args.list_path, os.path.join(args.out, "good.txt"))
    print("good inputs: exit %d, %d failure lines" % (status, len(good)))
    if status not in (0, 1):
        print("bad inputs of %s: FAIL, the check does not run on the good inputs" % args.level)
        return 1

    listing = open(args.list_path).read().splitlines()
    text = open(args.def_path).read()
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    width = int(re.search(r"DIEAREA \( -?\d+ -?\d+ \) \( (-?\d+)", text).group(1)) / scale
    groups = {}
    for line in listing[1:]:
        cell, master, group, unit, clock, x, y = line.split("\t")
        groups.setdefault(group, []).append((cell, master[:master.index("_ASAP7")], unit, float(x)))
    names = sorted(groups)
    first = names[0]
    kinds = dict((kind, cell) for cell, kind, unit, x in groups[first])
    moved = [group for group in names if groups[group][0][2] in ("gain[0]", "reg_block")] or names
    channel = [group for group in names if groups[group][0][2].startswith("channel[")]
    nets_start = text.index("\nNETS ")

    # Cases: name, list text, DEF text, expected failure
    cases = []
    cases.append(("a_group_removed", [line for line in listing if "\t%s\t" % names[-1] not in line], None,
                  r"groups listed|unit \S+ has \d+ groups"))
    cases.append(("b_absent_cell", [line.replace(kinds["INVx2"] + "\t", kinds["INVx2"] + "_absent\t", 1)
                                    for line in listing], None, r"_absent is not in the DEF"))
    cells = set(cell for cell, kind, unit, x in groups[moved[0]])
    dx = 60 * scale if groups[moved[0]][0][3] < width / 2 else -60 * scale
    cases.append(("c_group_moved_60um", None, lambda cells=cells: move_cells(text, cells, dx),
                  r"group %s |of %s |unit %s " % ((moved[0],) + (re.escape(groups[moved[0]][0][2]),) * 2)))
    if args.level == "bif_top":
        cells = set(cell for cell, kind, unit, x in groups[channel[0]])
        cases.append(("d_channel_group_outside_region", None, lambda cells=cells: move_cells(text, cells, 15 * scale),
                      r"group %s cell \S+ lies outside region" % channel[0]))
    cases.append(("e_input_off_tie_net", None,
                  lambda: text[:nets_start] + edit_once(text[nets_start:], r"\( %s A \) " % re.escape(escape(kinds["NAND2x1"])), ""),
                  r"%s A is not on tie net" % re.escape(kinds["NAND2x1"])))
    cases.append(("f_output_on_tie_net", None,
                  lambda: text[:nets_start] + edit_once(text[nets_start:], r"(\( %s L \))" % re.escape(escape(kinds["TIELOx1"])),
                                                         r"\1 ( %s Y )" % escape(kinds["INVx2"]).replace("\\", "\\\\")),
                  r"%s Y is on net" % re.escape(kinds["INVx2"])))
    cases.append(("g_flop_out_of_chain", None,
                  lambda: text[:nets_start] + edit_once(text[nets_start:], r"\( %s SI \) ?" % re.escape(escape(kinds["SDFHx1"])), ""),
                  r"%s SI is not in a chain" % re.escape(kinds["SDFHx1"])))
    cases.append(("h_empty_list", [], None, r"is empty"))
    cases.append(("j_unparsed_line", listing + ["%s\t%s" % (first, kinds["INVx2"])], None, r"line \d+ unparsed"))
    cases.append(("k_wrong_master", [line.replace("\tINVx2_", "\tINVx1_", 1) if line.startswith(kinds["INVx2"] + "\t")
                                     else line for line in listing], None, r"is INVx2_\S+ in the DEF, listed as INVx1"))
    cases.append(("l_flop_clock_open", None,
                  lambda: text[:nets_start] + edit_once(text[nets_start:], r"\( %s CLK \) ?" % re.escape(escape(kinds["SDFHx1"])), ""),
                  r"%s CLK is not on a clock net" % re.escape(kinds["SDFHx1"])))
    if args.level == "bif_top":
        member = groups[channel[0]][0][0]
        cases.append(("m_channel_cell_not_member", None,
                      lambda: edit_once(text, r"(\n\s*- %s \S+ [^;\n]*?) \+ REGION \S+" % re.escape(escape(member)), r"\1"),
                      r"%s is not a member of region" % re.escape(member)))
    cases.append(("i_nets_missing", None, lambda: re.sub(r"\nNETS \d+ ;.*?\nEND NETS\n", "\n", text, flags=re.S),
                  r"no readable NETS section"))

    missed = 0
    for name, list_lines, make_def, expected in sorted(cases, key=lambda case: case[0]):
        folder = os.path.join(args.out, name)
        os.makedirs(folder, exist_ok=True)
        list_path, def_path = args.list_path, args.def_path
        try:
            if list_lines is not None:
                list_path = os.path.join(folder, "spares.tsv")
                open(list_path, "w").write("\n".join(list_lines) + ("\n" if list_lines else ""))
            if make_def is not None:
                def_path = os.path.join(folder, "final.def")
                open(def_path, "w").write(make_def())
        except ValueError as error:
            print("NOT BUILT  %-32s %s" % (name, error))
            missed += 1
            continue
        status, lines = run_check(args.level, def_path, list_path, os.path.join(folder, "spare_check.txt"))
        new = [line for line in lines if line not in good and re.search(expected, line)]
        if status == 1 and new:
            print("fails      %-32s %s%s" % (name, new[0], " (+%d)" % (len(new) - 1) if len(new) > 1 else ""))
        else:
            print("NOT FAILED %-32s exit %d, no new failure like /%s/" % (name, status, expected))
            missed += 1
        if make_def is not None:
            os.remove(def_path)
    print("bad inputs of %s: %s" % (args.level, "every case fails" if not missed else "FAIL, %d cases not failed" % missed))
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
