"""Ports, file lists and simulator runs shared by the scan shift and reset checks."""

import os
import re
import shlex
import subprocess
import time

PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|logic\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*[,;]?\s*(?://.*)?$")
CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


class CannotRun(Exception):
    pass


def module_text(paths, name):
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        match = re.search(r"^\s*module\s+%s\b.*?^\s*endmodule\b" % re.escape(name), text, re.S | re.M)
        if match:
            return match.group(0)
    raise CannotRun(f"no module {name} in {', '.join(paths)}")


def ports(paths, name):
    """[(direction, width, name)] in declaration order."""
    text = module_text(paths, name)
    header = text[:text.index(");") + 2] if ");" in text else text
    lines = header if re.search(r"\b(input|output)\b", header) else text
    found = []
    for line in lines.replace(",", ",\n").splitlines():
        match = PORT.match(line)
        if match:
            direction, high, low, port = match.groups()
            width = abs(int(high) - int(low)) + 1 if high is not None else 1
            found.append((direction, width, port))
        elif re.match(r"\s*(input|output|inout)\b", line):
            raise CannotRun(f"module {name}: cannot read the port declaration '{line.strip()}'")
    if not found:
        raise CannotRun(f"module {name} has no ports that could be read")
    return found


def cell_counts(path, name):
    """{master: count} of the instances in one module of a netlist."""
    counts = {}
    for line in module_text([path], name).splitlines()[1:]:
        match = CELL.match(line)
        if match and match.group(1) not in KEYWORDS:
            counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def write_file_list(path, files):
    missing = [f for f in files if not os.path.isfile(f)]
    if missing:
        raise CannotRun(f"missing {', '.join(missing)}")
    with open(path, "w") as handle:
        handle.write("\n".join(os.path.abspath(f) for f in files) + "\n")


def simulate(template, file_list, top, log_path, timeout):
    """Runs the simulator command (with {files} and {top} in it) and returns its output and status."""
    command = template.format(files=shlex.quote(file_list), top=top)
    start = time.time()
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        raise CannotRun(f"the simulation ran past {timeout} s (log {log_path})")
    with open(log_path) as log:
        output = log.read()
    return output, status, time.time() - start
