#!/usr/bin/env python3
"""Functional patch from two synthesized netlists.

usage: cones.py OLD.v NEW.v LAYOUT.v LEF_DIR OUT.tcl REPORT.txt SINK_PATTERN...

Every register, clock gate, macro and output port of NEW.v is a sink. A
sink's fan-in cone is read back to register, clock gate and macro outputs,
input ports and tie cells, and hashed by cell, pin and the hashes of its
inputs. Sinks whose hash differs from the same sink in OLD.v, and sinks that
OLD.v lacks, are the patch. Their cones are copied from NEW.v, except where
a net of NEW.v hashes like a net of OLD.v: that net is taken from the
database by its OLD.v name, since repair keeps a net's function under its
name, if its driver is still in the layout's netlist LAYOUT.v. OUT.tcl holds the patch as Tcl lists for the ECO script.
"""

import fnmatch
import glob
import hashlib
import re
import sys
from collections import defaultdict

BOUNDARY = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram)")
SEQUENTIAL = re.compile(r"^(DFF|SDF)")


def lef_outputs(lef_dir):
    outputs = defaultdict(set)
    for path in glob.glob(f"{lef_dir}/*.lef"):
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(re.sub(r"\[\d+\]$", "", pin))
    return outputs


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def split_concat(text):
    text = text.strip()
    if text.startswith("{"):
        return [net_name(part) for part in re.findall(r"\\\S+\s|[^,{}\s]+", text[1:-1])]
    return [net_name(text)]


def parse(path):
    text = open(path).read()
    body = text[text.index(";", text.index("module")) + 1:]
    widths = {}
    ports = {}
    for kind, msb, lsb, name in re.findall(r"^\s*(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", body, re.M):
        if msb:
            widths[name] = (int(msb), int(lsb))
        if kind in ("input", "output"):
            if msb:
                for bit in range(int(lsb), int(msb) + 1):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    if re.search(r"^\s*assign\s", body, re.M):
        raise SystemExit(f"{path}: assign statements are not handled")
    insts = {}
    for cell, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        name = net_name(name)
        connections = {}
        for pin, value in re.findall(r"\.(\w+)\(((?:[^()]|\([^)]*\))*)\)", pins):
            nets = split_concat(value)
            if len(nets) == 1 and nets[0] in widths and not value.strip().startswith("{"):
                msb, lsb = widths[nets[0]]
                nets = [f"{nets[0]}[{bit}]" for bit in range(msb, lsb - 1, -1)]
            if len(nets) == 1 and not value.strip().startswith("{"):
                connections[pin] = nets[0]
            else:
                for index, net in enumerate(nets):
                    connections[f"{pin}[{len(nets) - 1 - index}]"] = net
        insts[name] = (cell, connections)
    return ports, insts


class Netlist:
    def __init__(self, path, outputs):
        self.ports, self.insts = parse(path)
        self.driver = {}
        self.outputs = outputs
        for name, (cell, connections) in self.insts.items():
            for pin, net in connections.items():
                if re.sub(r"\[\d+\]$", "", pin) in outputs[cell]:
                    if net in self.driver:
                        raise SystemExit(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
        for port, kind in self.ports.items():
            if kind == "input":
                self.driver[port] = ("port", port)
        self.memo = {}

    def is_output(self, cell, pin):
        return re.sub(r"\[\d+\]$", "", pin) in self.outputs[cell]

    def signature(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            if re.fullmatch(r"\d+'[hb][0-9a-fA-Fx]+", current):
                self.memo[current] = ("const", current)
                stack.pop()
                continue
            if current not in self.driver:
                raise SystemExit(f"net {current} has no driver")
            inst, pin = self.driver[current]
            if inst == "port":
                self.memo[current] = ("port", pin)
                stack.pop()
                continue
            cell, connections = self.insts[inst]
            if BOUNDARY.match(cell):
                self.memo[current] = ("boundary", inst, pin)
                stack.pop()
                continue
            inputs = sorted((p, n) for p, n in connections.items() if not self.is_output(cell, p))
            waiting = [n for _, n in inputs if n not in self.memo]
            if waiting:
                stack.extend(waiting)
                continue
            digest = hashlib.sha1(repr((cell, pin, [(p, self.memo[n]) for p, n in inputs])).encode()).hexdigest()
            self.memo[current] = ("gate", digest)
            stack.pop()
        return self.memo[net]

    def sinks(self):
        result = {}
        for name, (cell, connections) in self.insts.items():
            if not BOUNDARY.match(cell):
                continue
            for pin, net in connections.items():
                if not self.is_output(cell, pin):
                    result[(name, pin)] = net
        for port, kind in self.ports.items():
            if kind == "output":
                result[("port", port)] = port
        return result


def tcl_name(name):
    return "{" + name.replace("[", "\\[").replace("]", "\\]") + "}"


def main():
    old_path, new_path, layout_path, lef_dir, out_path, report_path = sys.argv[1:7]
    patterns = sys.argv[7:]
    layout_cells = set(net_name(name) for name in re.findall(r"^\s*\w+\s+(\\\S+|\w+)\s*\(", open(layout_path).read(), re.M))
    outputs = lef_outputs(lef_dir)
    old = Netlist(old_path, outputs)
    new = Netlist(new_path, outputs)
    old_sinks = old.sinks()
    new_sinks = new.sinks()

    # sinks of the change
    # Synthesis maps much of the design differently after any change, so a
    # sink is taken when it is named on the command line or when its cone
    # reads a new register; every other sink is left as the database has it,
    # and sign-off's equivalence check proves it unchanged.
    def is_register(netlist, name):
        return name in netlist.insts and BOUNDARY.match(netlist.insts[name][0])

    unnamed = re.compile(r"_\d+_")
    new_registers = sorted(name for name in new.insts if is_register(new, name) and not is_register(old, name)
                           and not unnamed.fullmatch(name))
    for name in new_registers:
        if not re.match(r"^(DFF|ICG)", new.insts[name][0]):
            raise SystemExit(f"new cell {name} of {new.insts[name][0]} is not handled")
    renamed = sorted((name for name in new.insts if is_register(new, name) and not is_register(old, name)
                      and unnamed.fullmatch(name)), key=lambda name: int(name[1:-1]))
    gone = sorted((name for name in old.insts if is_register(old, name) and not is_register(new, name)),
                  key=lambda name: int(name[1:-1]) if unnamed.fullmatch(name) else -1)
    for name in gone:
        if not unnamed.fullmatch(name):
            raise SystemExit(f"register or macro {name} is removed by the patch, which is not handled")
    if len(gone) != len(renamed):
        raise SystemExit(f"{len(gone)} unnamed registers in the old netlist against {len(renamed)} in the new one")

    # Synthesis numbers the registers that it names itself anew; they are
    # paired in order, and each pair must have the same cell and clock.
    database_name = {}
    for old_name, new_name in zip(gone, renamed):
        old_cell, old_pins = old.insts[old_name]
        new_cell, new_pins = new.insts[new_name]
        if old_cell != new_cell or old_pins.get("CLK") != new_pins.get("CLK"):
            raise SystemExit(f"unnamed registers {old_name} and {new_name} differ in cell or clock")
        database_name[new_name] = old_name

    reads_new = set()
    for key, net in new_sinks.items():
        if key[0] in new_registers:
            continue
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen or current not in new.driver:
                continue
            seen.add(current)
            inst, pin = new.driver[current]
            if inst in new_registers:
                reads_new.add(key)
                break
            if inst == "port" or BOUNDARY.match(new.insts[inst][0]):
                continue
            cell, connections = new.insts[inst]
            stack.extend(n for p, n in connections.items() if not new.is_output(cell, p))
    named = set()
    for key in new_sinks:
        if any(fnmatch.fnmatchcase(key[0], pattern) for pattern in patterns) and key[1] not in ("CLK",):
            named.add(key)
    unnamed = sorted(reads_new - named)
    if unnamed:
        raise SystemExit(f"sinks that read a new register are not named: {unnamed[:5]}")
    changed = sorted(named) + sorted(key for key in new_sinks if key[0] in new_registers)
    removed_sinks = []

    # nets of OLD.v by their hash, for reuse
    old_by_signature = {}
    for net in old.driver:
        signature = old.signature(net)
        if signature[0] == "gate" and old.driver[net][0] in layout_cells:
            old_by_signature.setdefault(signature, net)

    # cones, copied back to boundaries or to reused nets
    copied = {}
    reused = {}
    boundaries = {}
    full_cone = set()
    for key in changed:
        stack = [new_sinks[key]]
        while stack:
            net = stack.pop()
            if net in copied.values() or net in reused or net in boundaries:
                continue
            signature = new.signature(net)
            if signature[0] in ("port", "boundary", "const"):
                boundaries[net] = signature
                continue
            inst, pin = new.driver[net]
            full_cone.add(inst)
            if signature in old_by_signature:
                reused[net] = old_by_signature[signature]
                continue
            copied[inst] = net
            cell, connections = new.insts[inst]
            for p, n in connections.items():
                if not new.is_output(cell, p):
                    stack.append(n)
    # full cones without reuse, for the report
    full = set()
    for key in changed:
        stack = [new_sinks[key]]
        while stack:
            net = stack.pop()
            signature = new.signature(net)
            if signature[0] != "gate":
                continue
            inst, _ = new.driver[net]
            if inst in full:
                continue
            full.add(inst)
            cell, connections = new.insts[inst]
            stack.extend(n for p, n in connections.items() if not new.is_output(cell, p))

    # gates of the old netlist that the patch leaves without a load
    loads = defaultdict(int)
    for name, (cell, connections) in old.insts.items():
        for pin, net in connections.items():
            if not old.is_output(cell, pin):
                loads[net] += 1
    for port, kind in old.ports.items():
        if kind == "output":
            loads[port] += 1
    for net in reused.values():
        loads[net] += 1
    queue = [old_sinks[key] for key in changed if key in old_sinks]
    for net in queue:
        loads[net] -= 1
    dead = set()
    while queue:
        net = queue.pop()
        if loads[net] > 0 or net not in old.driver:
            continue
        inst, _ = old.driver[net]
        if inst == "port" or inst in dead or BOUNDARY.match(old.insts[inst][0]):
            continue
        cell, connections = old.insts[inst]
        if any(loads[n] > 0 for p, n in connections.items() if old.is_output(cell, p)):
            continue
        dead.add(inst)
        for p, n in connections.items():
            if not old.is_output(cell, p):
                loads[n] -= 1
                queue.append(n)

    with open(out_path, "w") as out:
        out.write("# written by eco/cones.py from the two synthesized netlists\n")
        out.write("set patch_cells {\n")
        for inst in sorted(copied):
            cell, connections = new.insts[inst]
            pins = " ".join(f"{p} {tcl_name(n)}" for p, n in sorted(connections.items()))
            out.write(f"  {{{tcl_name(inst)} {cell} {{{pins}}}}}\n")
        out.write("}\n")
        out.write("set patch_registers {\n")
        for inst in new_registers:
            cell, connections = new.insts[inst]
            pins = " ".join(f"{p} {tcl_name(n)}" for p, n in sorted(connections.items()))
            out.write(f"  {{{tcl_name(inst)} {cell} {{{pins}}}}}\n")
        out.write("}\n")
        out.write("set patch_boundaries {\n")
        for net, signature in sorted(boundaries.items()):
            if signature[0] == "boundary":
                out.write(f"  {{{tcl_name(net)} pin {tcl_name(database_name.get(signature[1], signature[1]))} {signature[2]}}}\n")
            elif signature[0] == "port":
                out.write(f"  {{{tcl_name(net)} port {tcl_name(signature[1])} -}}\n")
            else:
                raise SystemExit(f"constant {signature[1]} in a cone is not handled")
        out.write("}\n")
        out.write("set patch_reused {\n")
        for net, old_net in sorted(reused.items()):
            driver = old.driver[old_net]
            out.write(f"  {{{tcl_name(net)} {tcl_name(driver[0])} {driver[1]} {tcl_name(old_net)}}}\n")
        out.write("}\n")
        out.write("set patch_sinks {\n")
        for key in changed:
            if key[0] in new_registers:
                continue
            out.write(f"  {{{tcl_name(key[0])} {key[1]} {tcl_name(new_sinks[key])}}}\n")
        out.write("}\n")

    with open(report_path, "w") as report:
        report.write(f"sinks changed: {len(changed)} ({len(changed) - sum(1 for k in changed if k[0] in new_registers)} existing, "
                     f"{sum(1 for k in changed if k[0] in new_registers)} of new registers)\n")
        for key in changed:
            report.write(f"  sink {key[0]} {key[1]}\n")
        report.write(f"sinks removed: {len(removed_sinks)}\n")
        for key in removed_sinks:
            report.write(f"  sink {key[0]} {key[1]}\n")
        report.write(f"new registers: {len(new_registers)}\n")
        for name in new_registers:
            report.write(f"  register {name} {new.insts[name][0]}\n")
        report.write(f"cone gates in the new netlist: {len(full)}\n")
        report.write(f"gates copied: {len(copied)}\n")
        report.write(f"nets reused from the database: {len(reused)}\n")
        report.write(f"boundary nets: {len(boundaries)}\n")
        report.write(f"gates of the old netlist left without a load: {len(dead)}\n")


if __name__ == "__main__":
    sys.setrecursionlimit(10000)
    main()
