"""Floorplan of the renamer, computed from the synthesized database.

Run inside OpenROAD:  openroad -python -exit flow/floorplan.py 1_synth.odb PLAN_DIR
"""

import argparse
import collections
import json
import math
import os
import sys

import odb

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pins  # noqa: E402

UTILIZATION = 0.52
# standard cells, scan growth and macros of the RTL at freeze; the outline
# is sized from this figure so that later RTL changes keep it
FROZEN_PLACED_AREA = 14781.0
ASPECT = 1.5
CORE_MARGIN = 1.08

BANK_MASTER = "fakeregfile_32x46"
CHECKPOINT_MASTER = "fakeram7_64x256"
SCAN_MASTER = "SDFHx1_ASAP7_75t_L"
SCAN_CANDIDATE = "DFFHQN"

# queue band, below a strip for the decode port registers where height allows
NORTH_STRIP = 8.1
PAIR_CHANNEL = 6.48
BUMP_PITCH = 50.0
MACRO_HALO = 2.0
MIN_ROW = 14.0

# common pitch of the rows (270 nm from the core origin) and the M4 tracks
# (48 nm from the die origin); macro pins then sit on M4 track centres
MACRO_Y_GRID = 2.16

# checkpoint column
EAST_CLEARANCE = 10.8
CHECKPOINT_GAP = 0.54
BAND_GAP = 8.1

# supply mesh, VDD and VSS straps alternate every half pitch. At the
# workload the queue banks alone draw about 80 mA in the north band, fed from
# VSS bumps 25 um south of it, so the mesh pitch is a seventh of the bump
# pitch and not a fifth: each 16 um pad then lands on three straps of its
# net, and the straps are as wide as the spacing rule of wide M8 and M9
# lets them be. The pitch is 50/7 um rounded down to the nanometre, so that
# pdngen's half pitch stays on the grid; over the core the straps drift at
# most 24 nm from the bump grid. M7 carries a strap of each net every 10 um.
# (runs/ir_floorplan.rst)
MESH_PITCH = 7.142
MESH_WIDTH = 1.98
STRAP_PITCH = 10.0
STRAP_OFFSET = 2.5
PAD_SIZE = 16.0
PAD_POINTS = 11


def snap_down(value, step, origin=0.0):
    return origin + math.floor(round((value - origin) / step, 6)) * step


def snap_up(value, step, origin=0.0):
    return origin + math.ceil(round((value - origin) / step, 6)) * step


def load_block(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


def find_master(database, name):
    for library in database.getLibs():
        master = library.findMaster(name)
        if master:
            return master
    sys.exit(f"floorplan: master {name} is not in the database")


def core_site(database):
    for library in database.getLibs():
        for site in library.getSites():
            if site.getClass() == "CORE":
                return site
    sys.exit("floorplan: no core site")


def decode_ports(inst, pin_prefix, limit=40):
    """Decode ports found by walking back from the instance's pins, nearest first."""
    seen_nets = set()
    frontier = [iterm.getNet() for iterm in inst.getITerms()
                if iterm.getMTerm().getName().startswith(pin_prefix) and iterm.getNet()]
    for _depth in range(limit):
        ports = set()
        next_frontier = []
        for net in frontier:
            if net.getId() in seen_nets:
                continue
            seen_nets.add(net.getId())
            for bterm in net.getBTerms():
                if bterm.getName().startswith(("dec0_", "dec1_")):
                    ports.add(bterm.getName())
            for iterm in net.getITerms():
                if not iterm.isOutputSignal():
                    continue
                for other in iterm.getInst().getITerms():
                    if other.isInputSignal() and other.getNet() and other.getMTerm().getSigType() != "CLOCK":
                        next_frontier.append(other.getNet())
        if ports:
            return ports
        frontier = next_frontier
    return set()


def bank_cluster(inst):
    ports = decode_ports(inst, "wdata_in")
    clusters = {name[:4] for name in ports}
    if len(clusters) != 1:
        sys.exit(f"floorplan: can't tell the decode cluster of {inst.getName()} (ports {sorted(ports)[:4]})")
    return int(clusters.pop()[3])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("plan_dir")
    args = parser.parse_args()

    database, block = load_block(args.odb)
    dbu = block.getDbUnitsPerMicron()
    site = core_site(database)
    site_width = site.getWidth() / dbu
    row_height = site.getHeight() / dbu

    # area
    cell_area = 0.0
    macro_area = 0.0
    banks = []
    checkpoints = []
    scan_master = find_master(database, SCAN_MASTER)
    scan_area = scan_master.getWidth() * scan_master.getHeight() / dbu ** 2
    scan_growth = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu ** 2
        if master.isBlock():
            macro_area += area
            if master.getName() == BANK_MASTER:
                banks.append(inst)
            elif master.getName() == CHECKPOINT_MASTER:
                checkpoints.append(inst)
            else:
                sys.exit(f"floorplan: no place planned for macro {inst.getName()} ({master.getName()})")
            continue
        cell_area += area
        if master.getName().startswith(SCAN_CANDIDATE) and not inst.getName().endswith("u_first"):
            scan_growth += scan_area - area
    if len(banks) != 8 or len(checkpoints) != 2:
        sys.exit(f"floorplan: expected 8 queue banks and 2 checkpoint SRAMs, found {len(banks)} and {len(checkpoints)}")

    # outline, 1.5:1 die
    core_target = FROZEN_PLACED_AREA / UTILIZATION
    die_height = math.sqrt(core_target / ASPECT) + 2 * CORE_MARGIN
    for _ in range(50):
        core_height = snap_up(die_height - 2 * CORE_MARGIN, row_height)
        core_width = snap_up(ASPECT * die_height - 2 * CORE_MARGIN, site_width)
        if core_width * core_height >= core_target:
            break
        die_height += row_height
    die_width = core_width + 2 * CORE_MARGIN
    die_height = core_height + 2 * CORE_MARGIN
    start = (cell_area + scan_growth + macro_area) / (core_width * core_height)
    if not 0.50 <= start <= 0.53:
        sys.exit(f"floorplan: the netlist fills {start:.1%} of the frozen core, outside 50 to 53%")
    core_x0, core_y0 = CORE_MARGIN, CORE_MARGIN
    core_x1, core_y1 = core_x0 + core_width, core_y0 + core_height

    bank_master = banks[0].getMaster()
    bank_width = bank_master.getWidth() / dbu
    bank_height = bank_master.getHeight() / dbu

    checkpoint_master = checkpoints[0].getMaster()
    checkpoint_width = checkpoint_master.getWidth() / dbu
    checkpoint_height = checkpoint_master.getHeight() / dbu

    # queue band: two mirrored pairs a cluster, pin edges facing a shared channel
    pair_width = 2 * bank_width + PAIR_CHANNEL
    column_height = BAND_GAP + 2 * checkpoint_height + CHECKPOINT_GAP
    spare = core_height - bank_height - column_height
    if spare < 0:
        sys.exit(f"floorplan: core height {core_height:.2f} um can't hold the queue band above both checkpoint SRAMs")
    north_strip = min(NORTH_STRIP, spare / 2)
    # a band off this grid leaves every pin 6 nm off its M4 track, and the
    # router reached some pins only by a via onto no M5 track (Runs, First detailed route)
    band_y = snap_down(core_y1 - north_strip - bank_height, MACRO_Y_GRID)

    # four bump cells centred on the core, a pair centred in each; a pair that
    # would leave a row under 14 um to the core edge goes flush with it
    if core_width < 3 * BUMP_PITCH + pair_width:
        sys.exit(f"floorplan: core width {core_width:.2f} um can't spread four bank pairs over four bump cells")
    bump_x0 = round(core_x0 + (core_width - 4 * BUMP_PITCH) / 2, 3)
    edge_gap = MIN_ROW + MACRO_HALO
    pair_left = []
    for cell in range(4):
        low = max(bump_x0 + cell * BUMP_PITCH, core_x0)
        high = min(bump_x0 + (cell + 1) * BUMP_PITCH, core_x1 - site_width) - pair_width
        left = bump_x0 + cell * BUMP_PITCH + (BUMP_PITCH - pair_width) / 2
        if left - core_x0 < edge_gap:
            left = core_x0 if core_x0 >= low else core_x0 + edge_gap
        if core_x1 - (left + pair_width) < edge_gap:
            left = high if core_x1 - site_width - pair_width <= high else core_x1 - edge_gap - pair_width
        left = snap_down(left, site_width, core_x0)
        if not low - 1e-6 <= left <= high + 1e-6:
            sys.exit(f"floorplan: bank pair {cell} can't sit inside its bump cell")
        pair_left.append(left)
    bump_row = round(band_y + bank_height / 2, 3)

    clusters = collections.defaultdict(list)
    for inst in banks:
        clusters[bank_cluster(inst)].append(inst)
    if sorted(len(members) for members in clusters.values()) != [4, 4] or set(clusters) != {0, 1}:
        sys.exit(f"floorplan: banks don't split four a cluster: { {c: len(m) for c, m in clusters.items()} }")

    macros = []
    for cluster in (0, 1):
        members = sorted(clusters[cluster], key=lambda inst: inst.getName())
        for pair in range(2):
            left = pair_left[2 * cluster + pair]
            west, east = members[2 * pair], members[2 * pair + 1]
            macros.append((west.getName(), left, band_y, "MY"))
            macros.append((east.getName(), snap_up(left + bank_width + PAIR_CHANNEL, site_width, core_x0), band_y, "R0"))

    # checkpoint SRAMs one above the other on the east side, pins facing west
    column_x = snap_down(core_x1 - EAST_CLEARANCE - checkpoint_width, site_width, core_x0)
    # their pins stand on every M4 track, so half a track off leaves no room
    upper_y = snap_down(band_y - BAND_GAP - checkpoint_height, MACRO_Y_GRID)
    lower_y = snap_down(upper_y - CHECKPOINT_GAP - checkpoint_height, MACRO_Y_GRID)
    if lower_y < core_y0:
        sys.exit(f"floorplan: core height {core_height:.2f} um can't hold the queue band and both checkpoint SRAMs")
    print(f"floorplan: north strip {core_y1 - band_y - bank_height:.2f} um, south strip {lower_y - core_y0:.2f} um")
    upper, lower = sorted(checkpoints, key=lambda inst: inst.getName(), reverse=True)
    macros.append((upper.getName(), column_x, upper_y, "R0"))
    macros.append((lower.getName(), column_x, lower_y, "R0"))

    # supply mesh: a VDD strap under every VDD bump column, VSS straps between
    # the mesh starts with whichever net's strap comes first, so that a VSS
    # bump column next to the west edge still has its strap
    def mesh_start(vdd_at, origin):
        vdd_offset = (vdd_at - origin) % MESH_PITCH
        vss_offset = (vdd_at + MESH_PITCH / 2 - origin) % MESH_PITCH
        if vss_offset < vdd_offset:
            return round(vss_offset, 3), "GROUND"
        return round(vdd_offset, 3), "POWER"

    vdd_column = bump_x0 + BUMP_PITCH / 2
    mesh_offset_x, mesh_first_x = mesh_start(vdd_column, core_x0)
    mesh_offset_y, mesh_first_y = mesh_start(bump_row, core_y0)
    bumps = {"VDD": [], "VSS": []}
    for column in range(-1, int(die_width // BUMP_PITCH) + 2):
        for row in range(-int(die_height // BUMP_PITCH) - 2, int(die_height // BUMP_PITCH) + 2):
            for net, dx, dy in (("VDD", BUMP_PITCH / 2, 0.0), ("VSS", 0.0, BUMP_PITCH / 2)):
                x = bump_x0 + column * BUMP_PITCH + dx
                y = bump_row + row * BUMP_PITCH + dy
                if core_x0 + MESH_WIDTH <= x <= core_x1 - MESH_WIDTH and core_y0 <= y <= core_y1:
                    bumps[net].append((round(x, 3), round(y, 3)))

    # feed points for the drop analysis: every strap of each bump's net under
    # its pad. The pad lies on a strap over its whole 16 um, so the feed
    # points follow one another every 1.6 um along it
    sources = {"VDD": [], "VSS": []}
    for net, points in bumps.items():
        first_strap = core_x0 + mesh_offset_x + (0.0 if (net == "VDD") == (mesh_first_x == "POWER") else MESH_PITCH / 2)
        straps = [first_strap + index * MESH_PITCH for index in range(int((core_x1 - first_strap) // MESH_PITCH) + 1)]
        straps = [x for x in straps if core_x0 + MESH_WIDTH / 2 <= x <= core_x1 - MESH_WIDTH / 2]
        for x, y in points:
            for strap_x in straps:
                if abs(strap_x - x) > PAD_SIZE / 2:
                    continue
                for step in range(PAD_POINTS):
                    point_y = round(y - PAD_SIZE / 2 + step * PAD_SIZE / (PAD_POINTS - 1), 3)
                    if core_y0 <= point_y <= core_y1:
                        sources[net].append(["M9", round(strap_x, 3), point_y])

    os.makedirs(args.plan_dir, exist_ok=True)
    with open(os.path.join(args.plan_dir, "sources.toml"), "w") as handle:
        handle.write("# written by flow/floorplan.py (make bumps): bump feed points for the drop analysis\n")
        handle.write("[power]\n")
        for net in ("VDD", "VSS"):
            points = ", ".join(f'["{layer}", {x}, {y}]' for layer, x, y in sources[net])
            handle.write(f"sources.{net} = [{points}]\n")
    with open(os.path.join(args.plan_dir, "floorplan.mk"), "w") as handle:
        handle.write(f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}\n")
        handle.write(f"export CORE_AREA = {core_x0:.3f} {core_y0:.3f} {core_x1:.3f} {core_y1:.3f}\n")

    with open(os.path.join(args.plan_dir, "macros.tcl"), "w") as handle:
        for name, x, y, orientation in macros:
            handle.write(f"place_macro -macro_name {{{name}}} -location {{{x:.3f} {y:.3f}}} -orientation {orientation} -exact\n")

    with open(os.path.join(args.plan_dir, "grid.tcl"), "w") as handle:
        handle.write(f"set mesh_pitch {MESH_PITCH}\n")
        handle.write(f"set mesh_width {MESH_WIDTH}\n")
        handle.write(f"set mesh_offset_x {mesh_offset_x}\n")
        handle.write(f"set mesh_offset_y {mesh_offset_y}\n")
        handle.write(f"set mesh_first_x {mesh_first_x}\n")
        handle.write(f"set mesh_first_y {mesh_first_y}\n")
        handle.write(f"set strap_pitch {STRAP_PITCH}\n")
        handle.write(f"set m7_offset {STRAP_OFFSET}\n")

    region_file = os.path.join(args.plan_dir, "pins.tcl")
    pins.write_constraints(block, die_width, die_height, region_file)

    plan = {
        "die": [0.0, 0.0, die_width, die_height],
        "core": [core_x0, core_y0, core_x1, core_y1],
        "utilization": UTILIZATION,
        "cell_area_um2": round(cell_area, 1),
        "scan_growth_um2": round(scan_growth, 1),
        "macro_area_um2": round(macro_area, 1),
        "pair_channel_um": PAIR_CHANNEL,
        "east_clearance_um": EAST_CLEARANCE,
        "bump_pitch_um": BUMP_PITCH,
        "bump_origin": [bump_x0, bump_row],
        "pad_um": PAD_SIZE,
        "bumps": bumps,
        "banks": {str(c): sorted(inst.getName() for inst in clusters[c]) for c in (0, 1)},
        "macros": [{"name": n, "x": x, "y": y, "orient": o} for n, x, y, o in macros],
        "pins": pins.sides(block),
    }
    with open(os.path.join(args.plan_dir, "plan.json"), "w") as handle:
        json.dump(plan, handle, indent=1)

    print(f"floorplan: cells {cell_area:.0f} um2 + scan {scan_growth:.0f} + macros {macro_area:.0f} "
          f"-> core {core_width:.2f} x {core_height:.2f} um, die {die_width:.2f} x {die_height:.2f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
