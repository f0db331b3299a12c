import os
import re
import sys

SDC_VIEWS = tuple(f"wde_{mode}_{corner}.sdc" for mode in ("func", "shift") for corner in ("ss", "ff"))
SLACKS = tuple(f"logs/slacks_{sdc}_{mode}_{corner}.txt" for sdc in ("project", "plain") for mode in ("func", "shift")
               for corner in ("ss", "ff"))
LIBRARIES = tuple(f"logs/libraries_{corner}.txt" for corner in ("ss", "ff"))
VIEWS = ("wde.lef", "wde_ss.lib", "wde_ff.lib", "wde.v", "insertion_ss.txt") + SDC_VIEWS + SLACKS + LIBRARIES


def replace(text, pattern, replacement, flags=0):
    changed, count = re.subn(pattern, replacement, text, count=1, flags=flags)
    if count != 1:
        raise SystemExit(f"views fault: '{pattern}' matches nothing")
    return changed


def pin_side(text):
    size = re.search(r"SIZE\s+(\S+)\s+BY", text)
    width = float(size.group(1))
    return replace(text, r"(PIN act_valid\b.*?RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)",
                   lambda found: f"{found.group(1)}{width - 0.24:.3f} {found.group(3)} {width:.3f} {found.group(5)}",
                   re.S)


def supply_strap(text):
    return replace(text, r"(PIN VDD\b.*?)\n\s+RECT [^\n]*;", r"\1", re.S)


def outline(text):
    return replace(text, r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;",
                   lambda found: f"SIZE {found.group(1)} BY {float(found.group(2)) - 1.08:.3f} ;")


def open_layer(text):
    return replace(text, r"\n\s+LAYER M3 ;\n\s+RECT [^\n]*;", "")


def missing_pin(text):
    return replace(text, r'\n\s+pin\("scan_en"\) \{.*?\n    \}', "", re.S)


def missing_arc(text):
    return replace(text, r'(pin\("act_valid"\) \{.*?)\n      timing\(\) \{\s*related_pin : "clk";\s*'
                         r'timing_type : setup_rising;.*?\n      \}', r"\1", re.S)


def slow_setup(text):
    return replace(text, r'(pin\("act_data\[5\]"\) \{.*?timing_type : setup_rising;\s*rise_constraint\(scalar\) '
                         r'\{\s*values\(")[^"]*', r"\g<1>400.00000", re.S)


def no_insertion(text):
    return None


def late_insertion(text):
    return replace(text, r"^clk (\S+)$", lambda found: f"clk {float(found.group(1)) + 0.4:.4f}", re.M)


def port_table_width(text):
    return replace(text, r"\nact_data(\s+)in(\s+)128 ", r"\nact_data\1in\g<2>64  ")


def no_budget(text):
    return replace(text, r'\[\[timing\.port\]\]\nname = "wt_\*"\nmodes = \["func"\]\n(?:[^\n]+\n)*', "")


def stale_table(text):
    return replace(text, r'(\n   "clk", "input", "1", "south", "M5", ")[0-9.]+", "[0-9.]+"', r'\g<1>1.000", "1.000"')


def sourced_helper(text):
    return replace(text, r"^# PORT BUDGETS\n", "# PORT BUDGETS\nsource /opt/signoff/sdc.tcl\n", re.M)


def tcl_variable(text):
    return replace(text, r"^set_input_delay -clock clk -max (\S+) ",
                   lambda found: f"set act_budget {found.group(1)}\nset_input_delay -clock clk -max $act_budget ", re.M)


def bracket_expr(text):
    return replace(text, r"^(set_input_delay -clock clk -max )(\S+) ",
                   lambda found: f"{found.group(1)}[expr {{{float(found.group(2)) - 0.5} + 0.5}}] ", re.M)


def foreign_command(text):
    return replace(text, r"^(set_false_path -hold -from \[get_ports rst_n\]\n)",
                   r"\1report_checks -from [get_ports rst_n]\n", re.M)


def held_scan_enable(text):
    return replace(text, r"^set_case_analysis 1 \[get_pins \{.*?\n\}\]$", "set_case_analysis 1 [get_ports scan_en]",
                   re.S | re.M)


def slack_drift(text):
    return replace(text, r"^(act_valid )(\S+)", lambda found: f"{found.group(1)}{float(found.group(2)) + 1.0:.6f}", re.M)


FAULTS = {
    "pin_side": ("wde.lef", pin_side, None),
    "supply_strap": ("wde.lef", supply_strap, None),
    "outline": ("wde.lef", outline, None),
    "open_layer": ("wde.lef", open_layer, None),
    "missing_pin": ("wde_ss.lib", missing_pin, None),
    "missing_arc": ("wde_ff.lib", missing_arc, None),
    "slow_setup": ("wde_ss.lib", slow_setup, None),
    "no_insertion": ("insertion_ss.txt", no_insertion, None),
    "late_insertion": ("insertion_ss.txt", late_insertion, None),
    "port_table_width": ("doc/interface.rst", port_table_width, "--interface"),
    "no_budget": ("signoff/wde.limits.toml", no_budget, "--limits"),
    "stale_table": ("doc/integration.rst", stale_table, "--integration"),
    "sourced_helper": ("wde_shift_ff.sdc", sourced_helper, None),
    "tcl_variable": ("wde_func_ff.sdc", tcl_variable, None),
    "bracket_expr": ("wde_func_ss.sdc", bracket_expr, None),
    "foreign_command": ("wde_shift_ss.sdc", foreign_command, None),
    "slack_drift": ("logs/slacks_plain_func_ss.txt", slack_drift, None),
    "held_scan_enable": ("wde_shift_ss.sdc", held_scan_enable, None),
}


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in FAULTS:
        raise SystemExit(f"usage: views_fault.py {{{','.join(FAULTS)}}} VIEWS CASE")
    fault, views, case = sys.argv[1:]
    source, doctor, option = FAULTS[fault]
    os.makedirs(os.path.join(case, "logs"))

    for name in VIEWS:
        path = os.path.abspath(os.path.join(views, name))
        if not os.path.isfile(path):
            raise SystemExit(f"views fault: no {path}; run make views first")
        if name != source:
            os.symlink(path, os.path.join(case, name))

    original = source if option else os.path.join(views, source)
    with open(original) as handle:
        text = handle.read()
    changed = doctor(text)
    target = os.path.join(case, os.path.basename(source) if option else source)
    if changed is not None:
        with open(target, "w") as handle:
            handle.write(changed)

    with open(os.path.join(case, "options"), "w") as handle:
        handle.write(f"{option} {target}\n" if option else "\n")


if __name__ == "__main__":
    main()
