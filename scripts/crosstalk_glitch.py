#!/usr/bin/env python3
import argparse
import gzip
import heapq
import math
import re
import sys
from collections import defaultdict

NOISE_COLUMNS = 'cell corner vdd vil vih vol voh nml nmh nml_frac nmh_frac'.split()
SPEF_HEADER = {'*SPEF', '*DESIGN', '*DATE', '*VENDOR', '*PROGRAM', '*VERSION', '*DESIGN_FLOW', '*DIVIDER',
               '*DELIMITER', '*BUS_DELIMITER', '*T_UNIT', '*C_UNIT', '*R_UNIT', '*L_UNIT'}
SPEF_UNITS = {'F': 1e15, 'PF': 1e3, 'FF': 1.0, 'OHM': 1.0, 'KOHM': 1e3}
TIME_UNITS = {'1ps': 1e-12, '1ns': 1e-9}
CAP_UNITS = {'ff': 1e-15, 'pf': 1e-12}


class CheckError(Exception):
    pass


def unescape(name):
    return re.sub(r'\\(.)', r'\1', name)


def open_text(path):
    try:
        if path.endswith('.gz'):
            return gzip.open(path, 'rt')
        return open(path)
    except OSError as error:
        raise CheckError(f'cannot read {path}: {error.strerror}')


def read_noise_margins(path, corner):
    with open_text(path) as channel:
        lines = channel.read().splitlines()
    if not lines or lines[0].split() != NOISE_COLUMNS:
        raise CheckError(f'{path}:1: the columns are not {" ".join(NOISE_COLUMNS)}')
    rows = []
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        fields = line.split()
        try:
            if len(fields) != len(NOISE_COLUMNS):
                raise ValueError
            values = dict(zip(NOISE_COLUMNS[2:], map(float, fields[2:])))
        except ValueError:
            raise CheckError(f'{path}:{number}: cannot parse')
        if any(abs(values[side] / values['vdd'] - values[side + '_frac']) > 0.002 for side in ('nml', 'nmh')):
            raise CheckError(f'{path}:{number}: margins and their fractions of vdd disagree')
        rows.append((fields[0], fields[1].lower(), values))
    at_corner = [row for row in rows if row[1] == corner]
    if not at_corner:
        raise CheckError(f'{path}: no cell at corner {corner}')
    supplies = {row[2]['vdd'] for row in at_corner}
    if len(supplies) != 1:
        raise CheckError(f'{path}: cells at corner {corner} differ in vdd')

    # the smallest margin of any cell, low or high
    margin, cell, side = min(min((values['nml'], name, 'low'), (values['nmh'], name, 'high'))
                             for name, _, values in at_corner)
    if margin <= 0:
        raise CheckError(f'{path}: {cell} has no noise margin {side} at corner {corner}')
    return supplies.pop(), margin, cell, side, len(at_corner)


def read_victims(paths):
    victims = {}
    for path in paths:
        with open_text(path) as channel:
            for number, line in enumerate(channel, 1):
                fields = line.rstrip('\n').split('\t')
                if len(fields) != 5 or not all(fields):
                    raise CheckError(f'{path}:{number}: cannot parse')
                driver, classes, cell, liberty, loads = fields
                try:
                    loads = float(loads)
                except ValueError:
                    raise CheckError(f'{path}:{number}: pin load {loads!r} is no number')
                entry = victims.setdefault(driver, {'classes': set(), 'cell': cell, 'liberty': liberty,
                                                    'loads': loads})
                if entry['cell'] != cell:
                    raise CheckError(f'{path}:{number}: {driver} is a {cell} here and a {entry["cell"]} before')
                entry['classes'].update(classes.split(','))
    if not victims:
        raise CheckError('no victim net listed')
    return victims


def read_slews(path):
    slews = {}
    constants = set()
    with open_text(path) as channel:
        for number, line in enumerate(channel, 1):
            fields = line.rstrip('\n').split('\t')
            try:
                if len(fields) != 3 or fields[2] not in ('0', '1', 'X', 'R', 'F'):
                    raise ValueError
                slews[fields[0]] = float(fields[1])
            except ValueError:
                raise CheckError(f'{path}:{number}: cannot parse')
            if fields[2] in ('0', '1'):
                constants.add(fields[0])
    if not slews:
        raise CheckError(f'{path}: no driver listed')
    return slews, constants


def group_body(text, start, path):
    """Text inside the braces of the group whose opening brace is at start."""
    depth = 0
    for position in range(start, len(text)):
        if text[position] == '{':
            depth += 1
        elif text[position] == '}':
            depth -= 1
            if depth == 0:
                return text[start + 1:position]
    raise CheckError(f'{path}: group at offset {start} is not closed')


def groups(text, kind, path):
    for match in re.finditer(r'\b' + kind + r'\s*\(\s*"?([^)"]*)"?\s*\)\s*\{', text):
        yield match.group(1).strip(), group_body(text, match.end() - 1, path)


def numbers(text):
    return [float(value) for value in re.findall(r'[-+0-9.eE]+', text)]


def holding_resistances(cells_by_file):
    """Ohms of each output pin, from the slopes of its output transition and of its
    delay against load, at the smallest input transition and the two largest loads,
    each read as a single-pole edge between the library's thresholds; the largest
    over both readings, the pin's arcs and both edges."""
    resistances = {}
    for path, cells in sorted(cells_by_file.items()):
        with open_text(path) as channel:
            text = channel.read()
        time_unit = re.search(r'time_unit\s*:\s*"([^"]+)"', text)
        cap_unit = re.search(r'capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)\s*\)', text)
        if not time_unit or time_unit.group(1) not in TIME_UNITS or not cap_unit \
                or cap_unit.group(1).lower() not in CAP_UNITS:
            raise CheckError(f'{path}: no time or capacitance unit that the check knows')
        ohms_per_unit = TIME_UNITS[time_unit.group(1)] / CAP_UNITS[cap_unit.group(1).lower()]
        thresholds = {}
        for edge in ('rise', 'fall'):
            for bound in ('slew_lower', 'slew_upper', 'output'):
                found = re.search(rf'{bound}_threshold_pct_{edge}\s*:\s*([0-9.]+)', text)
                if not found:
                    raise CheckError(f'{path}: no {bound}_threshold_pct_{edge}')
                thresholds[edge, bound] = float(found.group(1)) / 100
        templates = {}
        for name, body in groups(text, 'lu_table_template', path):
            templates[name] = dict(re.findall(r'(variable_[12])\s*:\s*(\w+)', body))

        for cell in cells:
            found = re.search(r'\bcell\s*\(\s*"?' + re.escape(cell) + r'"?\s*\)\s*\{', text)
            if not found:
                raise CheckError(f'{path}: no cell {cell}')
            body = group_body(text, found.end() - 1, path)
            pins = {}
            for kind in ('pin', 'bus'):
                for pin, pin_body in groups(body, kind, path):
                    if not re.search(r'direction\s*:\s*output', pin_body):
                        continue
                    slopes = []
                    for _, timing in groups(pin_body, 'timing', path):
                        for edge in ('rise', 'fall'):
                            transition = math.log((1 - thresholds[edge, 'slew_lower']) /
                                                  (1 - thresholds[edge, 'slew_upper']))
                            for template, table in groups(timing, edge + '_transition', path):
                                slopes.append(table_slope(table, templates.get(template, {}), path, cell) / transition)
                            # an abstract view may give a delay that no load changes
                            delay = math.log(1 / (1 - thresholds[edge, 'output']))
                            for template, table in groups(timing, 'cell_' + edge, path):
                                slopes.append(table_slope(table, templates.get(template, {}), path, cell, 0) / delay)
                    if slopes:
                        pins[pin] = max(slopes) * ohms_per_unit
            resistances[cell] = pins
    return resistances


def table_slope(table, variables, path, cell, least=None):
    axes = {}
    for axis in ('index_1', 'index_2'):
        found = re.search(axis + r'\s*\(\s*"([^"]*)"\s*\)', table)
        if found:
            axes[axis] = numbers(found.group(1))
    found = re.search(r'values\s*\(([^)]*)\)', table)
    if not found:
        raise CheckError(f'{path}: {cell} has a transition table without values')
    rows = [numbers(row) for row in re.findall(r'"([^"]*)"', found.group(1))]
    load_axis = [axis for axis, variable in (('index_1', variables.get('variable_1')),
                                             ('index_2', variables.get('variable_2')))
                 if variable == 'total_output_net_capacitance']
    if len(load_axis) != 1 or load_axis[0] not in axes:
        raise CheckError(f'{path}: {cell} has a transition table without a load axis')
    loads = axes[load_axis[0]]
    if load_axis[0] == 'index_2' or len(rows) == 1:
        values = rows[0]
    else:
        values = [row[0] for row in rows]
    if len(loads) < 2 or len(values) != len(loads):
        raise CheckError(f'{path}: {cell} has a transition table that does not match its loads')
    slope = (values[-1] - values[-2]) / (loads[-1] - loads[-2])
    if least is not None:
        return max(slope, least)
    if slope <= 0:
        raise CheckError(f'{path}: {cell} has an output transition that does not grow with load')
    return slope


class Net:
    __slots__ = ('name', 'driver', 'ports', 'block_pins', 'ground', 'couplings', 'resistors', 'kept', 'drivers')

    def __init__(self, name):
        self.name = name
        self.driver = None
        self.drivers = 0
        self.ports = []
        self.block_pins = []
        self.ground = 0.0
        self.couplings = []
        self.resistors = []
        self.kept = False


class Spef:
    """Nets of one SPEF file, with the couplings and resistors of the nets that
    keep() asks for. Capacitance in fF, resistance in ohms."""

    def __init__(self, path, keep, block_cell=None):
        self.path = path
        self.names = {}
        self.nets = {}
        self.pin_net = {}
        self.port_net = {}
        self.units = {}
        section = None
        net = None
        with open_text(path) as channel:
            for number, line in enumerate(channel, 1):
                if line[0] == '*':
                    keyword = line.split(None, 1)[0]
                    if keyword == '*D_NET':
                        fields = line.split()
                        net = Net(fields[1])
                        self.nets[fields[1]] = net
                        section = '*D_NET'
                        continue
                    if keyword in ('*CONN', '*CAP', '*RES', '*END'):
                        if net is None:
                            raise CheckError(f'{path}:{number}: {keyword} outside a net')
                        if keyword == '*CAP':
                            net.kept = keep(self, net)
                        if keyword == '*END':
                            net = None
                        section = keyword
                        continue
                    if keyword in ('*NAME_MAP', '*PORTS'):
                        section = keyword
                        continue
                    if section == '*NAME_MAP':
                        fields = line.split()
                        if len(fields) != 2:
                            raise CheckError(f'{path}:{number}: cannot parse')
                        self.names[fields[0]] = unescape(fields[1])
                        continue
                    if section == '*CONN' and keyword in ('*I', '*P'):
                        fields = line.split()
                        node, direction = fields[1], fields[2]
                        if keyword == '*P':
                            net.ports.append((node, direction))
                            self.port_net[node] = net.name
                            if direction == 'I':
                                net.driver = node
                                net.drivers += 1
                        else:
                            self.pin_net[node] = net.name
                            cell = fields[fields.index('*D') + 1] if '*D' in fields else None
                            if block_cell is not None and cell == block_cell:
                                net.block_pins.append(node)
                            elif direction == 'O':
                                net.driver = node
                                net.drivers += 1
                        continue
                    if section is None and keyword in SPEF_HEADER:
                        fields = line.split()
                        if keyword in ('*C_UNIT', '*R_UNIT'):
                            if len(fields) != 3 or fields[2].upper() not in SPEF_UNITS:
                                raise CheckError(f'{path}:{number}: unit that the check does not know')
                            self.units[keyword] = float(fields[1]) * SPEF_UNITS[fields[2].upper()]
                        continue
                    raise CheckError(f'{path}:{number}: cannot parse')
                if not line.strip():
                    continue
                if section in ('*CAP', '*RES'):
                    fields = line.split()
                    if not net.kept:
                        if not fields[0].isdigit() or len(fields) != 4 and (section == '*RES' or len(fields) != 3):
                            raise CheckError(f'{path}:{number}: cannot parse')
                        continue
                    try:
                        value = float(fields[-1])
                    except ValueError:
                        raise CheckError(f'{path}:{number}: cannot parse')
                    if section == '*CAP' and len(fields) == 3:
                        net.ground += value * self.units['*C_UNIT']
                    elif section == '*CAP' and len(fields) == 4:
                        net.couplings.append((fields[1], fields[2], value * self.units['*C_UNIT']))
                    elif section == '*RES' and len(fields) == 4:
                        net.resistors.append((fields[1], fields[2], value * self.units['*R_UNIT']))
                    else:
                        raise CheckError(f'{path}:{number}: cannot parse')
                    continue
                if section == '*PORTS' and len(line.split()) >= 2:
                    continue
                raise CheckError(f'{path}:{number}: cannot parse')
        if '*C_UNIT' not in self.units or '*R_UNIT' not in self.units:
            raise CheckError(f'{path}: no capacitance or resistance unit')
        if not self.nets:
            raise CheckError(f'{path}: no net')
        for net in self.nets.values():
            if net.drivers > 1:
                raise CheckError(f'{path}: net {self.net_name(net.name)} has {net.drivers} drivers')

    def net_name(self, key):
        return self.names.get(key, unescape(key))

    def pin_name(self, node):
        if ':' not in node:
            return self.names.get(node, unescape(node))
        instance, pin = node.rsplit(':', 1)
        return self.names.get(instance, unescape(instance)) + '/' + unescape(pin)

    def node_net(self, node):
        if node in self.pin_net:
            return self.pin_net[node]
        if node in self.port_net:
            return self.port_net[node]
        head = node.split(':', 1)[0]
        if head in self.nets:
            return head
        raise CheckError(f'{self.path}: node {node} belongs to no net')


class Chip:
    """The top's nets and each tile copy's nets joined at the tile pins. A part
    is ('top', net) or (tile index, net); a physical net is the set of parts
    joined through tile pins."""

    def __init__(self, top, tile, tiles):
        self.top = top
        self.tile = tile
        self.tiles = tiles
        self.parent = {}
        self.junctions = defaultdict(list)
        tile_index = {name: index for index, name in enumerate(tiles)}
        for key, net in top.nets.items():
            for node in net.block_pins:
                instance, pin = node.rsplit(':', 1)
                copy = tile_index[top.names.get(instance, unescape(instance))]
                port = self.tile_port(pin)
                inner = (copy, tile.port_net[port])
                self.join(('top', key), inner)
                self.junctions[('top', key)].append((node, copy, port))
                self.junctions[inner].append((port, 'top', node))
        self.members = defaultdict(list)
        for part in list(self.parent):
            self.members[self.find(part)].append(part)
        self.driver_part = {}
        for key, net in top.nets.items():
            if net.driver is not None:
                self.driver_part[top.pin_name(net.driver)] = ('top', key)
        self.drivers = {}
        self.tile_driver = {}
        for key, net in tile.nets.items():
            if net.driver is not None and ':' in net.driver:
                self.tile_driver[tile.pin_name(net.driver)] = key

    def tile_port(self, pin):
        for port in (pin, unescape(pin)):
            if port in self.tile.port_net:
                return port
        raise CheckError(f'{self.tile.path}: no port {unescape(pin)}')

    def find(self, part):
        root = part
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(part, part) != root:
            self.parent[part], part = root, self.parent[part]
        return root

    def join(self, first, second):
        for part in (first, second):
            self.parent.setdefault(part, part)
        self.parent[self.find(first)] = self.find(second)

    def spef(self, part):
        return self.top if part[0] == 'top' else self.tile

    def net(self, part):
        return self.spef(part).nets[part[1]]

    def parts(self, part):
        root = self.find(part)
        return self.members.get(root, [part])

    def flat_name(self, part, name):
        return name if part[0] == 'top' else self.tiles[part[0]] + '/' + name

    def driver(self, part):
        """The driving pin of the physical net of part, by its flat name, and the
        part and SPEF node that hold it."""
        root = self.find(part)
        if root not in self.drivers:
            self.drivers[root] = self.find_driver(root)
        return self.drivers[root]

    def find_driver(self, part):
        found = []
        for member in self.parts(part):
            net = self.net(member)
            if net.driver is None:
                continue
            if member[0] != 'top' and ':' not in net.driver:
                continue
            found.append((self.flat_name(member, self.spef(member).pin_name(net.driver)), member, net.driver))
        if len(found) > 1:
            raise CheckError(f'net {self.name(part)} has drivers {", ".join(item[0] for item in found)}')
        return found[0] if found else (None, part, None)

    def name(self, part):
        return self.flat_name(part, self.spef(part).net_name(part[1]))

    def part_of_driver(self, driver):
        if driver in self.driver_part:
            return self.driver_part[driver]
        for index, tile in enumerate(self.tiles):
            if driver.startswith(tile + '/') and driver[len(tile) + 1:] in self.tile_driver:
                return (index, self.tile_driver[driver[len(tile) + 1:]])
        raise CheckError(f'the driver {driver} drives no net of the SPEF files')

    def wire_resistance(self, part, node):
        """Largest resistance from the driving node to any node of the physical
        net; a path through a mesh is never less than its effective resistance."""
        graph = defaultdict(list)
        for member in self.parts(part):
            for first, second, ohms in self.net(member).resistors:
                graph[member[0], first].append(((member[0], second), ohms))
                graph[member[0], second].append(((member[0], first), ohms))
            for own, scope, other in self.junctions.get(member, []):
                graph[member[0], own].append(((scope, other), 0.0))
        start = (part[0], node)
        distance = {start: 0.0}
        queue = [(0.0, start)]
        while queue:
            reached, here = heapq.heappop(queue)
            if reached > distance[here]:
                continue
            for there, ohms in graph.get(here, []):
                if reached + ohms < distance.get(there, math.inf):
                    distance[there] = reached + ohms
                    heapq.heappush(queue, (reached + ohms, there))
        return max(distance.values())


def main():
    parser = argparse.ArgumentParser(description='Bounds the coupled noise on the nets that must stay quiet.')
    parser.add_argument('--top-spef', required=True)
    parser.add_argument('--tile-spef', required=True)
    parser.add_argument('--tile-cell', default='ufd_tile')
    parser.add_argument('--victims', action='append', required=True)
    parser.add_argument('--slews', required=True)
    parser.add_argument('--noise-margins', required=True)
    parser.add_argument('--corner', default='ff')
    parser.add_argument('--report', required=True)
    parser.add_argument('--table', required=True)
    parser.add_argument('--summary', required=True)
    parser.add_argument('--worst', type=int, default=25)
    arguments = parser.parse_args()

    vdd, threshold, margin_cell, margin_side, margin_cells = read_noise_margins(arguments.noise_margins,
                                                                                arguments.corner)
    victims = read_victims(arguments.victims)
    slews, constants = read_slews(arguments.slews)

    # A pin that a mode holds is a victim only where the mode's constraints hold
    # it; one that is constant with no pin held is tied.
    tied = {driver for driver, entry in victims.items()
            if driver in constants and all(name.startswith('held_') for name in entry['classes'])}
    for driver in tied:
        del victims[driver]
    cells_by_file = defaultdict(set)
    for entry in victims.values():
        cells_by_file[entry['liberty']].add(entry['cell'])
    resistances = holding_resistances(cells_by_file)

    def keep_top(spef, net):
        return bool(net.block_pins) or (net.driver is not None and spef.pin_name(net.driver) in victims)

    top = Spef(arguments.top_spef, keep_top, arguments.tile_cell)
    tiles = sorted({top.pin_name(node).rsplit('/', 1)[0] for net in top.nets.values() for node in net.block_pins})
    if not tiles:
        raise CheckError(f'{arguments.top_spef}: no {arguments.tile_cell} instance')
    tile_drivers = set()
    for name in victims:
        for tile in tiles:
            if name.startswith(tile + '/'):
                tile_drivers.add(name[len(tile) + 1:])

    def keep_tile(spef, net):
        return bool(net.ports) or (net.driver is not None and ':' in net.driver and
                                   spef.pin_name(net.driver) in tile_drivers)

    tile = Spef(arguments.tile_spef, keep_tile)
    chip = Chip(top, tile, tiles)

    results = []
    quiet_drivers = set()
    undriven = set()
    for driver, entry in sorted(victims.items()):
        part = chip.part_of_driver(driver)
        name, driver_part, driver_node = chip.driver(part)
        if name != driver:
            raise CheckError(f'net {chip.name(part)} is driven by {name}, not by its listed driver {driver}')
        pin = driver.rsplit('/', 1)[-1]
        cell_pins = resistances[entry['cell']]
        if '/' not in driver:
            holding = max(cell_pins.values()) if cell_pins else None
        elif cell_pins:
            holding = cell_pins.get(pin, cell_pins.get(pin.split('[')[0]))
            if holding is None:
                raise CheckError(f'{entry["liberty"]}: {entry["cell"]} has no output {pin} with a transition table')
        else:
            holding = None

        own = {chip.find(member) for member in chip.parts(part)}
        # the loads' pin capacitance, in fF as every capacitance here, holds
        # the victim to ground too
        ground = entry['loads']
        aggressors = defaultdict(float)
        for member in chip.parts(part):
            net = chip.net(member)
            if not net.kept:
                raise CheckError(f'net {chip.name(member)} was not kept')
            ground += net.ground
            for _, other, farads in net.couplings:
                other_part = (member[0], chip.spef(member).node_net(other))
                root = chip.find(other_part)
                if root not in own:
                    aggressors[root] += farads

        # Aggressors without an edge are tied or never driven, so they count as ground.
        switching = []
        for root, coupling in aggressors.items():
            aggressor, _, _ = chip.driver(root)
            if aggressor is None:
                undriven.add(chip.name(root))
                ground += coupling
                continue
            if aggressor not in slews:
                raise CheckError(f'{arguments.slews}: no transition for {aggressor}')
            if slews[aggressor] <= 0:
                quiet_drivers.add(aggressor)
                ground += coupling
                continue
            switching.append((coupling, slews[aggressor], chip.name(root)))

        coupled = sum(item[0] for item in switching)
        wire = chip.wire_resistance(driver_part, driver_node)
        sharing = vdd * coupled / (coupled + ground) if coupled + ground > 0 else 0.0
        if holding is None:
            devgan = math.inf
        else:
            # ohms * fF / ps is 1e-3 of the supply
            devgan = (holding + wire) * sum(farads / slew for farads, slew, _ in switching) * vdd * 1e-3
        bound = min(devgan, sharing)
        strongest = max(switching, key=lambda item: item[0] / item[1], default=(0.0, 0.0, '-'))
        results.append({
            'net': chip.name(driver_part), 'driver': driver, 'cell': entry['cell'],
            'classes': ','.join(sorted(entry['classes'])), 'holding': holding, 'wire': wire, 'ground': ground,
            'coupled': coupled, 'aggressors': len(switching), 'devgan': devgan, 'sharing': sharing,
            'bound': bound, 'strongest': strongest})

    results.sort(key=lambda result: -result['bound'])
    over = [result for result in results if result['bound'] > threshold]

    def millivolts(value):
        return 'none' if math.isinf(value) else f'{1e3 * value:.1f}'

    with open(arguments.table, 'w') as channel:
        channel.write('net\tclasses\tdriver\tcell\tholding_ohm\twire_ohm\tground_ff\tcoupled_ff\taggressors\t'
                      'devgan_mv\tsharing_mv\tbound_mv\tvdd_frac\tstrongest\tstrongest_ff\tstrongest_ps\n')
        for result in results:
            holding = 'none' if result['holding'] is None else f'{result["holding"]:.0f}'
            coupling, slew, aggressor = result['strongest']
            channel.write(f'{result["net"]}\t{result["classes"]}\t{result["driver"]}\t{result["cell"]}\t{holding}\t'
                          f'{result["wire"]:.0f}\t{result["ground"]:.3f}\t{result["coupled"]:.3f}\t'
                          f'{result["aggressors"]}\t{millivolts(result["devgan"])}\t{millivolts(result["sharing"])}\t'
                          f'{millivolts(result["bound"])}\t{result["bound"] / vdd:.3f}\t{aggressor}\t'
                          f'{coupling:.3f}\t{slew:.1f}\n')

    classes = defaultdict(int)
    for result in results:
        for name in result['classes'].split(','):
            classes[name] += 1
    worst = results[0]
    with open(arguments.report, 'w') as channel:
        channel.write(f'glitch bound at corner {arguments.corner}, VDD {vdd:.3f} V\n')
        channel.write(f'threshold {1e3 * threshold:.1f} mV ({threshold / vdd:.3f} of VDD), the noise margin '
                      f'{margin_side} of {margin_cell}, the smallest of {margin_cells} cells in '
                      f'{arguments.noise_margins}\n')
        channel.write(f'victim nets {len(results)}: ' +
                      ', '.join(f'{name} {count}' for name, count in sorted(classes.items())) + '\n')
        channel.write(f'held pins left out as tied: {len(tied)} drivers\n')
        channel.write(f'aggressors counted as ground: {len(quiet_drivers)} drivers without an edge, '
                      f'{len(undriven)} nets without a driver\n')
        channel.write(f'nets over the threshold: {len(over)}\n\n')
        for result in over:
            channel.write(f'FAIL glitch {result["net"]} bound {millivolts(result["bound"])} mV over '
                          f'{1e3 * threshold:.1f} mV, driver {result["driver"]} ({result["cell"]}), '
                          f'coupled {result["coupled"]:.2f} fF, ground {result["ground"]:.2f} fF, '
                          f'strongest aggressor {result["strongest"][2]}\n')
        channel.write(f'\nworst {arguments.worst} victims (mV; devgan is the sum over aggressors of '
                      f'R Cc VDD / t, sharing the limit VDD Cc / (Cc + Cg))\n')
        channel.write(f'{"bound":>7} {"devgan":>8} {"sharing":>7} {"R_hold":>7} {"R_wire":>7} {"Cg_fF":>7} '
                      f'{"Cc_fF":>7} {"aggr":>5}  net (classes, driver cell) strongest aggressor\n')
        for result in results[:arguments.worst]:
            holding = 'none' if result['holding'] is None else f'{result["holding"]:.0f}'
            channel.write(f'{millivolts(result["bound"]):>7} {millivolts(result["devgan"]):>8} '
                          f'{millivolts(result["sharing"]):>7} {holding:>7} {result["wire"]:>7.0f} '
                          f'{result["ground"]:>7.2f} {result["coupled"]:>7.2f} {result["aggressors"]:>5}  '
                          f'{result["net"]} ({result["classes"]}, {result["cell"]}) {result["strongest"][2]} '
                          f'{result["strongest"][0]:.2f} fF {result["strongest"][1]:.1f} ps\n')

    summary = (f'glitch victims {len(results)} worst {worst["net"]} bound_mv {millivolts(worst["bound"])} '
               f'vdd_frac {worst["bound"] / vdd:.3f} threshold_mv {1e3 * threshold:.1f} over {len(over)} '
               f'{"FAIL" if over else "pass"}')
    with open(arguments.summary, 'w') as channel:
        channel.write(summary + '\n')
    print(summary)
    return 1 if over else 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except CheckError as error:
        print(f'ERROR {error}')
        sys.exit(1)
