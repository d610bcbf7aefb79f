"""Scan chains of a netlist (Yosys JSON), and the inputs of the shift testbench."""

import json
import re
import sys
from pathlib import Path

CHAINS = 8
MARGIN = 16
BALANCE = 0.05
Q_DELAY_NS = 0.1

FLOP = re.compile(r"^sg13g2_s?df")
LATCH = re.compile(r"^sg13g2_dl[hl]")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv")


def report(ok, item, detail):
    print(f"check {'PASS' if ok else 'FAIL'} {item} {detail}")
    return ok


class Netlist:
    def __init__(self, path):
        module = json.load(open(path))["modules"]["hist_engine"]
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.loads = {}
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) == "input":
                    for bit in bits:
                        self.loads.setdefault(bit, []).append((name, pin))
        self.port_loads = {}
        for index, bit in enumerate(self.ports["scan_out"]["bits"]):
            self.port_loads.setdefault(bit, []).append(("scan_out", index))
        self.on_chain = {}

    def output(self, name, pin):
        bits = self.cells[name]["connections"].get(pin)
        return bits[0] if bits else None

    def scan_sinks(self, bit, invert, seen=None):
        """Scan inputs that a net reaches through buffers and inverters: (kind, name, invert)."""
        seen = set() if seen is None else seen
        found = []
        for port, index in self.port_loads.get(bit, []):
            found.append(("port", f"{port}[{index}]", invert))
        for name, pin in self.loads.get(bit, []):
            kind = self.cells[name]["type"]
            if BUFFER.match(kind) or INVERTER.match(kind):
                if name in seen:
                    continue
                seen.add(name)
                out = self.output(name, "Y" if INVERTER.match(kind) else "X")
                if out is not None:
                    found += self.scan_sinks(out, invert ^ bool(INVERTER.match(kind)), seen)
            elif FLOP.match(kind) and pin == "SCD":
                found.append(("flop", name, invert))
            elif LATCH.match(kind) and pin == "D":
                found.append(("latch", name, invert))
        return found

    def trace(self, chain):
        """Flops, lockup latches and inversion of one chain, or the reason it breaks."""
        flops, latches = [], 0
        sinks = self.scan_sinks(self.ports["scan_in"]["bits"][chain], False)
        while True:
            if len(sinks) != 1:
                where = flops[-1] if flops else f"scan_in[{chain}]"
                what = "reaches no scan input" if not sinks else f"forks to {len(sinks)} scan inputs"
                return flops, latches, None, f"{where} {what} after {len(flops)} flops"
            kind, name, invert = sinks[0]
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    return flops, latches, None, f"ends at {name}"
                return flops, latches, invert, ""
            if name in self.on_chain:
                return flops, latches, None, f"{name} is already on chain {self.on_chain[name]}"
            self.on_chain[name] = chain
            if kind == "flop":
                flops.append(name)
            else:
                latches += 1
            sinks = []
            for pin, flip in (("Q", False), ("Q_N", True)):
                out = self.output(name, pin)
                if out is not None:
                    sinks += self.scan_sinks(out, invert ^ flip)


def main():
    json_path, netlist_path, out = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])
    netlist = Netlist(json_path)
    ok = True

    # Chains
    lengths, inverts = [], []
    for chain in range(CHAINS):
        flops, latches, invert, reason = netlist.trace(chain)
        traced = invert is not None
        ok &= report(traced, f"scan_chain/{chain}",
                     f"{len(flops)} flops, {latches} lockup latches" + ("" if traced else f", {reason}"))
        lengths.append(len(flops) if traced else -1)
        inverts.append(int(bool(invert)))

    # Balance and coverage
    traced = [length for length in lengths if length >= 0]
    if traced and min(traced) > 0:
        spread = (max(traced) - min(traced)) / min(traced)
        ok &= report(len(traced) == CHAINS and spread <= BALANCE, "scan_balance",
                     f"lengths {min(traced)} to {max(traced)} ({100 * spread:.1f}%), limit 5%,"
                     f" {len(traced)} of {CHAINS} chains traced")
    else:
        ok &= report(False, "scan_balance", "no chain with flops traced")
    flops = [name for name, cell in netlist.cells.items() if FLOP.match(cell["type"])]
    missing = [name for name in flops if name not in netlist.on_chain]
    ok &= report(bool(flops) and not missing, "scan_coverage",
                 f"{len(flops) - len(missing)} of {len(flops)} flops on a chain" + (f", not {missing[:3]}" if missing else ""))

    # Chain table for the testbench: -1 marks a chain that is not compared
    pattern = max(traced, default=0) + MARGIN
    out.mkdir(parents=True, exist_ok=True)
    cases = "".join(f"      {chain}: chain_length = {length};\n" for chain, length in enumerate(lengths))
    (out / "chains.svh").write_text(
        f"localparam int PATTERN = {pattern};\n"
        f"localparam int CYCLES = {pattern + max(traced, default=0)};\n"
        f"localparam bit [{CHAINS - 1}:0] INVERT = {CHAINS}'b{''.join(map(str, reversed(inverts)))};\n"
        f"function automatic int chain_length(input int chain);\n"
        f"    chain_length = -1;\n    case (chain)\n{cases}    endcase\n"
        f"endfunction\n")

    # Flops get a small clock-to-Q delay through a wrapper, because the kit's
    # zero-delay models let a flop behind a deeper clock tree take the new value.
    kinds = sorted({netlist.cells[name]["type"] for name in flops})
    wrappers = ["`timescale 1ns/1ps"]
    for kind in kinds:
        directions = next(cell["port_directions"] for cell in netlist.cells.values() if cell["type"] == kind)
        outputs = [pin for pin, way in directions.items() if way == "output"]
        inputs = [pin for pin, way in directions.items() if way == "input"]
        wrappers.append(f"module {kind}_delayed ({', '.join(outputs + inputs)});")
        wrappers.append(f"  input {', '.join(inputs)};")
        wrappers.append(f"  output {', '.join(outputs)};")
        for pin in outputs:
            wrappers.append(f"  wire {pin}_cell;")
            wrappers.append(f"  assign #{Q_DELAY_NS} {pin} = {pin}_cell;")
        pins = [f".{pin}({pin}_cell)" for pin in outputs] + [f".{pin}({pin})" for pin in inputs]
        wrappers.append(f"  {kind} flop ({', '.join(pins)});")
        wrappers.append("endmodule")
    (out / "delayed_cells.v").write_text("\n".join(wrappers) + "\n")

    text, count = netlist_path.read_text(), 0
    if kinds:
        text, count = re.subn(rf"^(\s*)({'|'.join(kinds)})(\s)", r"\1\2_delayed\3", text, flags=re.M)
    (out / "netlist.v").write_text(text)
    ok &= report(count == len(flops), "scan_models",
                 f"{count} of {len(flops)} flops given a {Q_DELAY_NS} ns clock-to-Q delay")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
