#!/usr/bin/env python3
"""Scan testbench generator"""

import argparse
import random
import re
import sys

# Extra bits shifted through every chain beyond the longest one
FLUSH_MARGIN = 64

CHAIN_LINE = re.compile(r"^chain\s+(\d+)\s+(\S+)\s+(\S+)\s+(\d+)\s+(\d+)\s*$")
SCAN_FLOP = re.compile(r"^\s*(SDF\w+)\s+(\\\S+|\w+)\s*\(")
PLAIN_FLOP = re.compile(r"^\s*((?:DFF|DHL|DLL)\w*_ASAP7\w*)\s+(\\\S+|\w+)\s*\(")
PORT_WIDTH = re.compile(r"^\s*(input|output)\s+\[(\d+):0\]\s+(\w+)\s*;")


class CheckError(Exception):
    pass


def base_name(name):
    """Flop name without escapes and without the synthesis suffix."""
    return name.replace("\\", "").split("$")[0]


class Chain:
    def __init__(self, index, length, inversions, flops, owner):
        self.index = index
        self.length = length
        self.inversions = inversions
        self.flops = flops
        self.owner = owner


def read_chain_file(path):
    """Return {chain index: Chain} from one scan_chains.txt."""
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if not text.strip() or text.startswith("#"):
                continue
            match = CHAIN_LINE.match(text)
            if match:
                index, length, inversions = int(match.group(1)), int(match.group(4)), int(match.group(5))
                if index in chains:
                    raise CheckError(f"{path}:{number}: chain {index} listed twice")
                current = Chain(index, length, inversions, [], "")
                chains[index] = current
            elif text.startswith((" ", "\t")) and current is not None:
                current.flops.append(base_name(text.strip()))
            else:
                raise CheckError(f"{path}:{number}: unreadable line: {text}")
    if not chains:
        raise CheckError(f"{path}: no chains")
    for chain in chains.values():
        if len(chain.flops) != chain.length:
            raise CheckError(f"{path}: chain {chain.index} lists {len(chain.flops)} flops, header says {chain.length}")
    return chains


def read_netlist(path, module):
    """Scan flops, plain flops and bus widths of one module of a netlist."""
    scan, plain, widths = set(), set(), {}
    inside = False
    found = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("module "):
                inside = line.split()[1].split("(")[0] == module
                found = found or inside
                continue
            if not inside:
                continue
            if line.startswith("endmodule"):
                inside = False
                continue
            match = PORT_WIDTH.match(line)
            if match:
                widths[match.group(3)] = int(match.group(2)) + 1
                continue
            match = SCAN_FLOP.match(line)
            if match:
                scan.add(base_name(match.group(2)))
                continue
            match = PLAIN_FLOP.match(line)
            if match:
                plain.add(base_name(match.group(2)))
    if not found:
        raise CheckError(f"{path}: no module {module}")
    return scan, plain, widths


def check_coverage(label, chains, scan, plain, width):
    """Every scan flop lies on exactly one chain, and every port bit has one."""
    listed = [flop for chain in chains for flop in chain.flops]
    problems = []
    if plain:
        problems.append(f"{len(plain)} flops without scan, e.g. {sorted(plain)[0]}")
    duplicates = len(listed) - len(set(listed))
    if duplicates:
        problems.append(f"{duplicates} flops listed on more than one chain")
    missing = scan - set(listed)
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, e.g. {sorted(missing)[0]}")
    unknown = set(listed) - scan
    if unknown:
        problems.append(f"{len(unknown)} chain entries not in the netlist, e.g. {sorted(unknown)[0]}")
    indices = sorted(chain.index for chain in chains)
    if width is not None and indices != list(range(width)):
        problems.append(f"chains {indices[0]}..{indices[-1]} ({len(indices)}) do not match scan_in[{width - 1}:0]")
    print(f"{label}: {len(chains)} chains, {len(listed)} flops listed, {len(scan)} scan flops in the netlist")
    if problems:
        raise CheckError(f"{label}: " + "; ".join(problems))


class Plan:
    """Chains of the netlist under test with the values to load and expect."""

    def __init__(self, chains, seed):
        self.chains = sorted(chains, key=lambda chain: chain.index)
        self.random = random.Random(seed)
        self.where = {}
        for chain in self.chains:
            for position, flop in enumerate(chain.flops):
                self.where[chain.owner + flop] = (chain.index, position)
        self.load = {}
        self.expect = []

    def find(self, name):
        if name not in self.where:
            raise CheckError(f"flop {name} is on no chain; the capture check needs it")
        return self.where[name]

    def set_load(self, name, value):
        self.load[self.find(name)] = value

    def expect_value(self, name, value, reason):
        chain, position = self.find(name)
        self.expect.append((chain, position, value, reason))

        # A shift on the capture edge would give the complement of the flop
        # before, so that flop is loaded with the expected value where it is free
        if position > 0:
            self.load.setdefault((chain, position - 1), value)

    def expect_held(self, names, reason):
        for name in names:
            chain, position = self.find(name)
            self.expect.append((chain, position, self.load[(chain, position)], reason))

    def fill_load(self):
        for chain in self.chains:
            for position in range(chain.length):
                key = (chain.index, position)
                if key not in self.load:
                    self.load[key] = self.random.getrandbits(1)

    def matching(self, pattern):
        return sorted(name for name in self.where if re.fullmatch(pattern, name))


def cell(prefix, row, column, register):
    return f"{prefix}g_row[{row}].g_col[{column}].u_cell.{register}"


# Each checked flop is loaded with the opposite of the value it should
# capture, so a flop that shifts or holds on the capture edge shows.

def plan_tile(plan, prefix):
    """Loads and expectations inside one standalone tile, whose ports the bench drives."""
    plan.set_load(prefix + "rst_q", 1)
    plan.expect_value(prefix + "rst_q", 0, "rst_q takes rst_n = 0")

    plan.set_load(cell(prefix, 0, 0, "act_valid_q"), 0)
    plan.expect_value(cell(prefix, 0, 0, "act_valid_q"), 1, "cell (0,0) valid takes act_in_valid[0] = 1")
    plan.set_load(cell(prefix, 0, 0, "act_swap_q"), 0)
    plan.expect_value(cell(prefix, 0, 0, "act_swap_q"), 1, "cell (0,0) swap takes act_in_valid[0] & act_in_swap[0]")

    plan.set_load(cell(prefix, 1, 0, "act_valid_q"), 1)
    plan.expect_value(cell(prefix, 1, 0, "act_valid_q"), 0, "cell (1,0) valid takes act_in_valid[1] = 0")
    plan.set_load(cell(prefix, 1, 0, "prod_valid_q"), 0)
    plan.expect_value(cell(prefix, 1, 0, "prod_valid_q"), 1, "cell (1,0) product valid takes its loaded valid")

    # Load the row-0 activation, then drive its complement on the port
    act_data = 0
    for bit in range(8):
        name = cell(prefix, 0, 0, f"act_q[{bit}]")
        value = plan.random.getrandbits(1)
        plan.set_load(name, value)
        act_data |= (1 - value) << bit
        plan.expect_value(name, 1 - value, "cell (0,0) activation takes act_in_data[7:0]")

    plan.fill_load()
    plan.expect_held(plan.matching(re.escape(prefix) + r"g_row\[\d+\]\.g_col\[\d+\]\.u_cell\.shadow_q\[\d+\]"),
                     "shadow weights hold with wgt_in_shift = 0")
    plan.expect_held(plan.matching(re.escape(cell(prefix, 1, 0, "act_q")) + r"\[\d+\]"),
                     "cell (1,0) activation holds with act_in_valid[1] = 0")
    return {"act_in_data": act_data}


def plan_engine(plan, rows, columns, tile_rows, tile_cols):
    """Loads and expectations across the engine's top and its tiles."""
    pipeline = "u_reset_pipeline."
    tiles = [(row, col) for row in range(tile_rows) for col in range(tile_cols)]

    # Top: port to top, top to top
    plan.set_load(pipeline + "rst_q1", 1)
    plan.expect_value(pipeline + "rst_q1", 0, "top rst_q1 takes rst_n = 0")
    plan.set_load("u_axi_regs.rst_q", 1)
    plan.expect_value("u_axi_regs.rst_q", 0, "top AXI rst_q takes axi_aresetn = 0 on the same edge")
    plan.set_load("u_weight_loader.shift_q", 1)
    for row in range(tile_rows):
        stage = f"{pipeline}g_tile_row[{row}].rst_q2"
        plan.set_load(stage, 0)
        plan.expect_value(stage, 1, f"top rst_q2[{row}] takes rst_q1")
        shift = f"u_weight_loader.g_tile_row[{row}].shift_stage_q"
        plan.set_load(shift, 0)
        plan.expect_value(shift, 1, f"top shift stage {row} takes shift_q")

    # Top to tile: each tile's reset register takes its row's rst_q2
    for row, col in tiles:
        prefix = f"u_tile_{row}_{col}/"
        plan.set_load(prefix + "rst_q", 1)
        plan.expect_value(prefix + "rst_q", 0, f"tile {row}_{col} rst_q takes top rst_q2[{row}]")

    # Tile to top: the egress valid takes the last cell's valid
    last = cell(f"u_tile_{tile_rows - 1}_{tile_cols - 1}/", rows - 1, columns - 1, "act_valid_q")
    plan.set_load(last, 1)
    plan.set_load(pipeline + "rst_q3", 1)
    plan.expect_value(pipeline + "rst_q3", 0, "top rst_q3 takes rst_q2[0]")
    plan.set_load("u_psum_egress.valid_q1", 0)
    plan.expect_value("u_psum_egress.valid_q1", 1, "top egress valid takes the last tile cell's valid")

    plan.fill_load()
    for row, col in tiles:
        prefix = f"u_tile_{row}_{col}/"
        plan.expect_held(plan.matching(re.escape(prefix) + r"g_row\[\d+\]\.g_col\[\d+\]\.u_cell\.shadow_q\[\d+\]"),
                         f"tile {row}_{col} shadow weights hold with its shift stage at 0")
    return {}


def sv_bits(bits):
    """A list of bits, element 0 first, as a binary literal."""
    return f"{len(bits)}'b" + "".join(str(bit) for bit in reversed(bits))


def write_bench(path, level, plan, drive):
    chains = plan.chains
    count = len(chains)
    for chain in chains:
        if chain.inversions != chain.length:
            raise CheckError(f"chain {chain.index} has {chain.inversions} inversions for {chain.length} flops; "
                             "the capture check needs one inversion a flop")
    longest = max(chain.length for chain in chains)
    flush = longest + FLUSH_MARGIN

    # The flush stream of chain c is bit t at shift t
    flush_in = [[plan.random.getrandbits(1) for _ in range(flush)] for _ in chains]

    # The load stream puts value v at position k after `longest` shifts when
    # bit longest-1-k is v xor (k mod 2), since every flop inverts
    load_in = []
    for chain in chains:
        stream = [plan.random.getrandbits(1) for _ in range(longest)]
        for position in range(chain.length):
            stream[longest - 1 - position] = plan.load[(chain.index, position)] ^ (position & 1)
        load_in.append(stream)

    lines = []
    emit = lines.append
    emit(f"// Generated by tests/scan/scan_bench.py for the {level}; do not edit")
    emit("`timescale 1ns/1ps")
    emit("")
    emit("module tb;")
    emit(f"  localparam int CHAINS = {count};")
    emit(f"  localparam int LONGEST = {longest};")
    emit(f"  localparam int FLUSH = {flush};")
    emit(f"  localparam int CHECKS = {len(plan.expect)};")
    emit("  localparam time HALF = 5ns;")
    emit("")
    emit("  // Chains")
    emit("  int          length [CHAINS] = '{" + ", ".join(str(c.length) for c in chains) + "};")
    emit("  bit          parity [CHAINS] = '{" + ", ".join(str(c.inversions & 1) for c in chains) + "};")
    emit("  logic [FLUSH-1:0]   flush_in [CHAINS] = '{")
    emit(",\n".join(f"    {sv_bits(bits)}" for bits in flush_in))
    emit("  };")
    emit("  logic [LONGEST-1:0] load_in [CHAINS] = '{")
    emit(",\n".join(f"    {sv_bits(bits)}" for bits in load_in))
    emit("  };")
    emit("")
    emit("  // Expected captures: chain, position, value, group")
    reasons = []
    for expect in plan.expect:
        if expect[3] not in reasons:
            reasons.append(expect[3])
    emit("  int   check_chain [CHECKS] = '{" + ", ".join(str(e[0]) for e in plan.expect) + "};")
    emit("  int   check_position [CHECKS] = '{" + ", ".join(str(e[1]) for e in plan.expect) + "};")
    emit("  bit   check_value [CHECKS] = '{" + ", ".join(str(e[2]) for e in plan.expect) + "};")
    emit("  int   check_group [CHECKS] = '{" + ", ".join(str(reasons.index(e[3])) for e in plan.expect) + "};")
    emit(f"  localparam int GROUPS = {len(reasons)};")
    emit("  string group_name [GROUPS] = '{" + ", ".join('"' + r + '"' for r in reasons) + "};")
    emit("")
    emit("  logic clk = 1'b0;")
    emit("  logic scan_en = 1'b1;")
    emit("  logic [CHAINS-1:0] scan_in = '0;")
    emit("  wire  [CHAINS-1:0] scan_out;")
    emit("  logic [LONGEST-1:0] unload [CHAINS];")
    emit("  logic captured [CHAINS][LONGEST];")
    emit("  int errors = 0;")
    emit("")
    if level == "tile":
        emit_tile_dut(emit, plan, drive)
    else:
        emit_engine_dut(emit, plan, drive)
    emit("")
    emit(BENCH_BODY)
    emit("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def port_declarations(emit, widths, inputs, outputs):
    """Declare the bench's side of every bus and single-bit port of the netlist."""
    for name in inputs:
        width = widths.get(name, 1)
        emit(f"  logic [{width - 1}:0] {name} = '0;")
    for name in outputs:
        width = widths.get(name, 1)
        emit(f"  wire  [{width - 1}:0] {name};")


def random_literal(plan, width):
    return f"{width}'h{plan.random.getrandbits(width):x}"


TILE_INPUTS = ["rst_n", "act_in_data", "act_in_valid", "act_in_swap", "psum_in_data", "wgt_in_data", "wgt_in_shift"]
TILE_OUTPUTS = ["act_out_data", "act_out_valid", "act_out_swap", "psum_out_data", "wgt_out_data"]


def emit_tile_dut(emit, plan, drive):
    widths = drive["widths"]
    rows = widths["act_in_valid"]
    emit("  // Tile ports")
    port_declarations(emit, widths, TILE_INPUTS, TILE_OUTPUTS)
    emit("")
    emit("  conv_tile dut (.clk, .rst_n, .scan_en, .scan_in, .scan_out, .act_in_data, .act_in_valid, .act_in_swap,")
    emit("                 .act_out_data, .act_out_valid, .act_out_swap, .psum_in_data, .wgt_in_data, .wgt_in_shift,")
    emit("                 .psum_out_data, .wgt_out_data);")
    emit("")
    emit("  // Capture inputs: row 0 valid with a swap mark, the other rows idle, no weight shift, reset low")
    emit("  task automatic set_capture_inputs;")
    emit("    rst_n = 1'b0;")
    emit(f"    act_in_valid = {rows}'b1;")
    emit(f"    act_in_swap = {rows}'b1;")
    data = plan.random.getrandbits(widths["act_in_data"]) & ~0xff | drive["act_in_data"]
    emit(f"    act_in_data = {widths['act_in_data']}'h{data:x};")
    emit(f"    psum_in_data = {random_literal(plan, widths['psum_in_data'])};")
    emit(f"    wgt_in_data = {random_literal(plan, widths['wgt_in_data'])};")
    emit("    wgt_in_shift = 1'b0;")
    emit("  endtask")
    emit("")
    emit("  task automatic set_test_mode(input logic value);")
    emit("  endtask")
    emit("")
    emit("  task automatic pulse_clocks;")
    emit("    #HALF clk = 1'b1;")
    emit("    #HALF clk = 1'b0;")
    emit("  endtask")


ENGINE_INPUTS = ["act_data", "act_valid", "wgt_data", "wgt_valid", "psum_credit", "axi_awaddr", "axi_awvalid",
                 "axi_wdata", "axi_wstrb", "axi_wvalid", "axi_bready", "axi_araddr", "axi_arvalid", "axi_rready"]
ENGINE_OUTPUTS = ["act_ready", "wgt_ready", "psum_data", "psum_valid", "axi_awready", "axi_wready", "axi_bresp",
                  "axi_bvalid", "axi_arready", "axi_rdata", "axi_rresp", "axi_rvalid"]


def emit_engine_dut(emit, plan, drive):
    widths = drive["widths"]
    emit("  // Engine ports")
    emit("  logic axi_aclk = 1'b0;")
    emit("  logic rst_n = 1'b1;")
    emit("  logic axi_aresetn = 1'b1;")
    emit("  logic test_mode = 1'b1;")
    port_declarations(emit, widths, ENGINE_INPUTS, ENGINE_OUTPUTS)
    emit("")
    emit("  conv_engine dut (.clk, .rst_n, .act_data, .act_valid, .act_ready, .wgt_data, .wgt_valid, .wgt_ready,")
    emit("                   .psum_data, .psum_valid, .psum_credit, .axi_aclk, .axi_aresetn, .axi_awaddr,")
    emit("                   .axi_awvalid, .axi_awready, .axi_wdata, .axi_wstrb, .axi_wvalid, .axi_wready, .axi_bresp,")
    emit("                   .axi_bvalid, .axi_bready, .axi_araddr, .axi_arvalid, .axi_arready, .axi_rdata, .axi_rresp,")
    emit("                   .axi_rvalid, .axi_rready, .scan_en, .test_mode, .scan_in, .scan_out);")
    emit("")
    emit("  // Capture inputs: both resets low, every valid low, test_mode stays 1")
    emit("  task automatic set_capture_inputs;")
    emit("    rst_n = 1'b0;")
    emit("    axi_aresetn = 1'b0;")
    emit(f"    act_data = {random_literal(plan, widths['act_data'])};")
    emit(f"    wgt_data = {random_literal(plan, widths['wgt_data'])};")
    emit("  endtask")
    emit("")
    emit("  task automatic set_test_mode(input logic value);")
    emit("    test_mode = value;")
    emit("  endtask")
    emit("")
    emit("  // Shift and capture pulse both clocks together")
    emit("  task automatic pulse_clocks;")
    emit("    #HALF begin clk = 1'b1; axi_aclk = 1'b1; end")
    emit("    #HALF begin clk = 1'b0; axi_aclk = 1'b0; end")
    emit("  endtask")


BENCH_BODY = r"""
  int flush_errors [CHAINS];
  int group_total [GROUPS];
  int group_errors [GROUPS];
  int unknown;

  initial begin
    $display("scan: %0d chains, longest %0d, flush of %0d shifts", CHAINS, LONGEST, FLUSH);
    set_test_mode(1'b1);
    scan_en = 1'b1;

    // Flush a pattern through every chain
    foreach (flush_errors[c]) flush_errors[c] = 0;
    for (int t = 0; t < FLUSH; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = flush_in[c][t];
      end
      #1;
      for (int c = 0; c < CHAINS; c++) begin
        if (t >= length[c] && scan_out[c] !== (flush_in[c][t - length[c]] ^ parity[c])) begin
          flush_errors[c]++;
        end
      end
      pulse_clocks();
    end
    for (int c = 0; c < CHAINS; c++) begin
      if (flush_errors[c] != 0) begin
        $display("FAIL flush chain %0d (length %0d, parity %0d): %0d of %0d bits wrong",
                 c, length[c], parity[c], flush_errors[c], FLUSH - length[c]);
        errors++;
      end
    end
    $display("flush: %0d of %0d chains give the pattern back after exactly their length", CHAINS - errors, CHAINS);

    // Load the capture state
    for (int t = 0; t < LONGEST; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = load_in[c][t];
      end
      pulse_clocks();
    end
    $display("load: %0d shifts", LONGEST);

    // Capture on one edge of every clock with scan_en low
    #1 scan_en = 1'b0;
    set_capture_inputs();
    pulse_clocks();
    #1 scan_en = 1'b1;
    $display("capture: one edge with scan_en = 0");

    // Unload
    scan_in = '0;
    for (int t = 0; t < LONGEST; t++) begin
      #1;
      for (int c = 0; c < CHAINS; c++) begin
        unload[c][t] = scan_out[c];
      end
      pulse_clocks();
    end

    // Rebuild each flop's captured value: the bit seen before shift t comes
    // from position length-1-t through t+1 inverting flops
    unknown = 0;
    for (int c = 0; c < CHAINS; c++) begin
      for (int k = 0; k < length[c]; k++) begin
        captured[c][k] = unload[c][length[c] - 1 - k] ^ ((length[c] - k) & 1);
        if ($isunknown(captured[c][k])) unknown++;
      end
    end
    $display("unload: %0d captured bits unknown", unknown);
    if (unknown != 0) errors++;

    foreach (group_total[g]) begin
      group_total[g] = 0;
      group_errors[g] = 0;
    end
    for (int i = 0; i < CHECKS; i++) begin
      group_total[check_group[i]]++;
      if (captured[check_chain[i]][check_position[i]] !== check_value[i]) begin
        group_errors[check_group[i]]++;
        if (group_errors[check_group[i]] <= 3) begin
          $display("  chain %0d position %0d: captured %b, expected %b (%s)", check_chain[i], check_position[i],
                   captured[check_chain[i]][check_position[i]], check_value[i], group_name[check_group[i]]);
        end
      end
    end
    for (int g = 0; g < GROUPS; g++) begin
      $display("%s %s: %0d of %0d flops", group_errors[g] == 0 ? "ok  " : "FAIL", group_name[g],
               group_total[g] - group_errors[g], group_total[g]);
      if (group_errors[g] != 0) errors++;
    end

    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL (%0d)", errors);
      $error("scan check failed");
    end
    $finish;
  end
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", choices=["tile", "engine"], required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--tile-chains", required=True)
    parser.add_argument("--engine-netlist")
    parser.add_argument("--engine-chains")
    parser.add_argument("--tile-rows", type=int, default=4, help="tile instances north to south")
    parser.add_argument("--tile-cols", type=int, default=2, help="tile instances west to east")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        tile_chains = read_chain_file(args.tile_chains)
        scan, plain, widths = read_netlist(args.tile_netlist, "conv_tile")
        check_coverage("tile", list(tile_chains.values()), scan, plain, widths.get("scan_in"))
        rows = 1 + max(int(index) for chain in tile_chains.values() for flop in chain.flops
                       for index in re.findall(r"g_row\[(\d+)\]", flop))
        columns = 1 + max(int(index) for chain in tile_chains.values() for flop in chain.flops
                          for index in re.findall(r"g_col\[(\d+)\]", flop))

        if args.level == "tile":
            plan = Plan(tile_chains.values(), args.seed)
            drive = plan_tile(plan, "")
            drive["widths"] = widths
        else:
            if not args.engine_netlist or not args.engine_chains:
                raise CheckError("the engine needs --engine-netlist and --engine-chains")
            top_chains = read_chain_file(args.engine_chains)
            scan, plain, widths = read_netlist(args.engine_netlist, "conv_engine")
            tile_count = args.tile_rows * args.tile_cols
            per_tile = len(tile_chains)
            chains = []
            for k in range(tile_count):
                row, col = divmod(k, args.tile_cols)
                for j, chain in sorted(tile_chains.items()):
                    index = k * per_tile + j
                    if index in top_chains:
                        raise CheckError(f"chain {index} belongs to u_tile_{row}_{col}, but the engine's file lists it")
                    chains.append(Chain(index, chain.length, chain.inversions, chain.flops, f"u_tile_{row}_{col}/"))
            check_coverage("engine top", list(top_chains.values()), scan, plain, None)
            chains.extend(top_chains.values())
            indices = sorted(chain.index for chain in chains)
            width = widths.get("scan_in")
            if indices != list(range(width or 0)):
                raise CheckError(f"engine: tiles and top give chains {indices[0]}..{indices[-1]} "
                                 f"({len(indices)}), the netlist has scan_in of width {width}")
            print(f"engine: {len(chains)} chains, {tile_count} tiles of {per_tile} and {len(top_chains)} of the top")
            plan = Plan(chains, args.seed)
            drive = plan_engine(plan, rows, columns, args.tile_rows, args.tile_cols)
            drive["widths"] = widths

        write_bench(args.output, args.level, plan, drive)
        print(f"wrote {args.output}: {len(plan.chains)} chains, {len(plan.expect)} capture checks")
    except (CheckError, OSError) as error:
        print(f"scan_bench: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
