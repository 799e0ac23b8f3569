#!/usr/bin/env python3
"""Power of one signed-off C0 level by group, unit and clock gate, from the sign-off run's own outputs."""
import argparse
import collections
import json
import os
import re
import sys

FRAME = 16
TOLERANCE_MW = 0.01
TREE = re.compile(r'(clkbuf|clkload|clkinv|clkdelay|clktap|clktrunk|delaybuf)')
PHYSICAL = ('FILLER', 'DECAP', 'TAPCELL')
OUTPUTS = {'Y', 'GCLK', 'Q', 'QN', 'CON', 'SN', 'H', 'L'}


def fail(message):
    print(f'c0_power: {message}', file=sys.stderr)
    sys.exit(1)


def lines(path):
    if not os.path.isfile(path):
        fail(f'{path} is missing')
    with open(path) as f:
        return f.read().splitlines()


# Sign-off outputs

def read_instances(path):
    rows = lines(path)
    if not rows or rows[0].split('\t') != ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']:
        fail(f'{path}: unexpected header')
    power = {}
    for number, row in enumerate(rows[1:], 2):
        fields = row.split('\t')
        try:
            values = [float(x) * 1e3 for x in fields[2:]]
        except ValueError:
            values = []
        if len(fields) != 6 or len(values) != 4 or abs(sum(values[:3]) - values[3]) > 1e-6 * (1 + values[3]):
            fail(f'{path}:{number}: unreadable row {row!r}')
        power[fields[0]] = (fields[1], values)
    return power


def read_groups(path):
    sequential, clock, roots = set(), set(), []
    for row in lines(path):
        fields = row.split(' ', 2)
        if fields[0] == 'GROUP' and fields[1] == 'sequential':
            sequential.add(fields[2])
        elif fields[0] == 'GROUP' and fields[1] == 'clock':
            clock.add(fields[2])
        elif fields[0] == 'CLOCK':
            name, period, count = fields[1], *fields[2].split()
            roots.append((name, float(period), int(count)))
    if len(roots) != 1:
        fail(f'{path}: {len(roots)} clocks, one expected')
    return sequential, clock, roots[0]


def read_activity(path):
    activity = {}
    rows = lines(path)
    # The file ends in the loop that applies the table to pins, and our keys follow its name mapping.
    tail = next((n for n, row in enumerate(rows) if row.startswith('foreach {objects setter}')), None)
    if tail is None or not any('string map {\\\\ {} / .}' in row for row in rows[tail:]):
        fail(f'{path}: the loop that maps pin names to the table is missing or changed')
    for number, row in enumerate(rows[:tail], 1):
        m = re.fullmatch(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}', row)
        if not m:
            fail(f'{path}:{number}: unparsed line {row!r}')
        activity[re.sub(r'\\(.)', r'\1', m.group(1))] = (float(m.group(2)), float(m.group(3)))
    return activity


def pin_activity(activity, instance, pin):
    key = f"{instance.replace('/', '.')}.{pin}" if instance else pin
    if key not in activity:
        fail(f'no activity for {key}')
    return activity[key]


# Netlist

TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|\S", re.S)


class Netlist:
    def __init__(self, path):
        if not os.path.isfile(path):
            fail(f'{path} is missing')
        with open(path) as f:
            self.text = f.read()
        self.path = path
        self.tokens = [(m.group(), m.start()) for m in TOKEN.finditer(self.text) if m.group()[:2] not in ('//', '/*')]
        self.at = 0
        self.ports, self.widths, self.cells = {}, {}, {}
        self.pins = collections.defaultdict(list)
        self.parse()

    def error(self, what):
        offset = self.tokens[min(self.at, len(self.tokens) - 1)][1]
        fail(f'{self.path}:{self.text.count(chr(10), 0, offset) + 1}: {what}')

    def next(self, expected=None):
        if self.at >= len(self.tokens):
            self.error('unexpected end')
        token = self.tokens[self.at][0]
        if expected and token != expected:
            self.error(f'{expected!r} expected, found {token!r}')
        self.at += 1
        return token

    def peek(self):
        return self.tokens[self.at][0] if self.at < len(self.tokens) else ''

    def name(self):
        token = self.next()
        if not re.match(r'\\|[A-Za-z_]', token):
            self.error(f'name expected, found {token!r}')
        return token[1:] if token.startswith('\\') else token

    def bits(self):
        if self.peek() == '{':
            self.next()
            bits = []
            while True:
                bits += self.bits()
                if self.next() == '}':
                    return bits
        if "'" in self.peek():
            return [('const', self.next())]
        net = self.name()
        if self.peek() != '[':
            high, low = self.widths.get(net, (None, None))
            if high is None:
                return [net]
        else:
            self.next()
            high = low = int(self.next())
            if self.peek() == ':':
                self.next()
                low = int(self.next())
            self.next(']')
        step = -1 if high >= low else 1
        return [(net, i) for i in range(high, low + step, step)]

    def parse(self):
        modules = 0
        while self.at < len(self.tokens):
            word = self.next()
            if word == 'module':
                modules += 1
                while self.next() != ';':
                    pass
            elif word == 'endmodule':
                continue
            elif word in ('input', 'output', 'inout', 'wire'):
                width = None
                if self.peek() == '[':
                    self.next()
                    high = int(self.next())
                    self.next(':')
                    width = (high, int(self.next()))
                    self.next(']')
                while True:
                    net = self.name()
                    if width:
                        self.widths[net] = width
                    if word != 'wire':
                        self.ports[net] = word
                    if self.next() == ';':
                        break
            elif re.match(r'[A-Za-z_]', word) and word != 'assign':
                instance = self.name()
                connections = {}
                self.next('(')
                while self.peek() == '.':
                    self.next()
                    pin = self.name()
                    self.next('(')
                    connections[pin] = self.bits() if self.peek() != ')' else []
                    self.next(')')
                    if self.peek() == ',':
                        self.next()
                self.next(')')
                self.next(';')
                self.cells[instance] = (word, connections)
                for pin, bits in connections.items():
                    for bit in bits:
                        self.pins[bit].append((instance, pin))
            else:
                self.at -= 1
                self.error(f'unparsed statement at {word!r}')
        if modules != 1:
            fail(f'{self.path}: {modules} modules, one flat module expected')


# Clock trace

class Tracer:
    def __init__(self, netlist, root):
        self.netlist, self.root, self.memo = netlist, root, {}
        if netlist.ports.get(root) != 'input':
            fail(f'clock root {root} is not an input port of the netlist')

    def net(self, instance, pin):
        connections = self.netlist.cells[instance][1]
        if len(connections.get(pin, [])) != 1:
            fail(f'{instance} has no single net on pin {pin}')
        return connections[pin][0]

    def trace(self, bit, what):
        """(kind, end, buffers on the way) for a clock net: kind is root, gate or tied"""
        walked = []
        while bit not in self.memo:
            drivers = [(i, p) for i, p in self.netlist.pins[bit] if p in OUTPUTS]
            if not drivers and bit == self.root:
                self.memo[bit] = ('root', self.root, ())
                break
            if len(drivers) != 1:
                fail(f'clock of {what}: net {bit} has {len(drivers)} drivers that the trace knows')
            instance, pin = drivers[0]
            cell, connections = self.netlist.cells[instance]
            if pin == 'GCLK' and cell.startswith('ICG'):
                self.memo[bit] = ('gate', instance, ())
            elif pin in ('L', 'H') and cell.startswith('TIE'):
                self.memo[bit] = ('tied', instance, ())
            elif pin == 'Y' and set(connections) == {'A', 'Y'}:
                walked.append((bit, instance))
                if len(walked) > 200:
                    fail(f'clock of {what}: loop at {instance}')
                bit = self.net(instance, 'A')
                continue
            else:
                fail(f'clock of {what}: net {bit} is driven by {cell} {instance}/{pin}')
        kind, end, path = self.memo[bit]
        for net, instance in reversed(walked):
            path = (instance,) + path
            self.memo[net] = (kind, end, path)
        return self.memo[walked[0][0]] if walked else self.memo[bit]


# Tables

def table(title, head, rows, out):
    out.append((title, head, rows))


def cell_text(value):
    if isinstance(value, float):
        return f'{value:.3f}'
    return str(value)


def render(tables):
    for title, head, rows in tables:
        text = [[cell_text(v) for v in row] for row in [head] + rows]
        widths = [max(len(r[i]) for r in text) for i in range(len(head))]
        print(title)
        print('  '.join('-' * w for w in widths))
        for n, row in enumerate(text):
            print('  '.join(v.ljust(w) if i == 0 else v.rjust(w) for i, (v, w) in enumerate(zip(row, widths))))
            if n == 0:
                print('  '.join('-' * w for w in widths))
        print()


# Breakdown

def unit_of(name):
    first = name.split('/')[0]
    if TREE.match(first):
        return 'clock tree (no unit)'
    return first if '/' in name else '(no unit)'


def tree_level(name, gated):
    leaf = name.split('/')[-1] if not TREE.match(name) else name
    m = re.match(r'clkbuf_(leaf|\d+)_', leaf)
    if m:
        level = 'leaf' if m.group(1) == 'leaf' else f'level {m.group(1)}'
    elif leaf.startswith('clkload'):
        level = 'dummy loads'
    elif re.match(r'(delaybuf|clkdelay)', leaf):
        level = 'delay buffers'
    elif re.match(r'clk(trunk|tap)', leaf):
        level = 'trunk and taps'
    elif leaf.startswith('clkbuf_'):
        level = 'taps to SRAM, gates, registers'
    else:
        level = 'other'
    return ('behind gates, ' if gated else 'root tree, ') + level


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--signoff', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--adder', action='append', default=[], metavar='CELL=MW',
                        help='fixed power per instance of CELL, in mW or as the power_mw of a report.json')
    parser.add_argument('--report-json', action='store_true', help='print the tables as JSON')
    parser.add_argument('--outside-max', type=float, metavar='MW',
                        help='fail when the power outside the macros and their adders is above MW')
    args = parser.parse_args()

    report_path = os.path.join(args.signoff, 'report.json')
    figures = json.loads('\n'.join(lines(report_path))).get('figures', {})
    for key in ('power_mw', 'clock_power_mw', 'sequential_power_mw', 'combinational_power_mw', 'macro_power_mw',
                'internal_power_mw', 'switching_power_mw', 'leakage_power_mw'):
        if key not in figures:
            fail(f'{report_path} has no {key}')
    power = read_instances(os.path.join(args.signoff, 'power/instances.tsv'))
    sequential, clock, (root, period, root_registers) = read_groups(os.path.join(args.signoff, 'power/clocks.log'))
    activity = read_activity(os.path.join(args.signoff, 'activity/activity.tcl'))
    netlist = Netlist(args.netlist)

    adders = {}
    for item in args.adder:
        cell, _, value = item.partition('=')
        if os.path.isfile(value):
            value = json.load(open(value))['figures']['power_mw']
        try:
            adders[cell] = float(value)
        except ValueError:
            fail(f'--adder {item}: not CELL=MW')
        if not any(c == cell for c, _ in power.values()):
            fail(f'--adder {item}: no {cell} in instances.tsv')
    for name in sequential | clock:
        if name not in power:
            fail(f'{name} of clocks.log is not in instances.tsv')

    # The netlist has no fill, decap or tap cells, and every other row must match it.
    placed = {name for name, (cell, _) in power.items() if not cell.startswith(PHYSICAL)}
    for extra, where in ((placed - netlist.cells.keys(), 'the netlist'), (netlist.cells.keys() - placed, 'instances.tsv')):
        if extra:
            fail(f'{len(extra)} instances are missing from {where}, {sorted(extra)[0]} the first')

    def kind(name):
        cell = power[name][0]
        if cell.startswith('fakeram'):
            return 'sram'
        if cell in adders:
            return 'hard'
        if name in clock:
            return 'clock'
        return 'register' if name in sequential else 'logic'

    kinds = {name: kind(name) for name in power}
    tables = []

    # Groups
    sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, (cell, values) in power.items():
        entry = sums[kinds[name]]
        entry[0] += 1
        for i in range(4):
            entry[i + 1] += values[i]
    adder_total = sum(adders.get(c, 0.0) for c, _ in power.values())
    total = sum(v[3] for _, v in power.values()) + adder_total
    if abs(total - figures['power_mw']) > TOLERANCE_MW:
        fail(f'instances {total - adder_total:.3f} mW + adders {adder_total:.3f} mW = {total:.3f} mW, '
             f'but power_mw is {figures["power_mw"]:.3f} mW')

    def share(mw):
        return f'{100 * mw / total:.1f}%'

    rows = []
    for key, label, figure in (('clock', 'clock network', 'clock_power_mw'), ('register', 'registers', 'sequential_power_mw'),
                               ('logic', 'combinational', 'combinational_power_mw'), ('sram', 'SRAM macros', '')):
        count, internal, switching, leakage, mw = sums[key]
        rows.append([label, count, internal, switching, leakage, mw, share(mw), figures[figure] if figure else ''])
    macro_mw = sums['sram'][4] + sums['hard'][4]
    for cell, mw in sorted(adders.items()):
        count = sum(c == cell for c, _ in power.values())
        label = 'SRAM fixed adders' if cell.startswith('fakeram') else f'hardened {cell} macros'
        rows.append([f'{label}, {count} x {mw:.3f} mW', count, '', '', '', count * mw, share(count * mw), ''])
        macro_mw += count * mw
    rows.append(['macros with adders', '', '', '', '', macro_mw, share(macro_mw), figures['macro_power_mw']])
    rows.append(['total', len(power), *(sum(s[i] for s in sums.values()) for i in (1, 2, 3)), total, '100.0%',
                 figures['power_mw']])
    rows.append(['report.json', '', figures['internal_power_mw'], figures['switching_power_mw'],
                 figures['leakage_power_mw'], figures['power_mw'], '', ''])
    table(f'Power by group, mW ({args.signoff})',
          ['group', 'cells', 'internal', 'switching', 'leakage', 'total', 'share', 'report.json'], rows, tables)

    # Units
    units = collections.defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0, 0.0])
    for name, (cell, values) in power.items():
        k = kinds[name]
        keys = [name] if k in ('sram', 'hard') else [unit_of(name)]
        parts = name.split('/')
        if keys[0] == 'u_nlms':
            keys.append('  ' + (parts[1] if len(parts) > 2 and parts[1].startswith('g_engine[') else 'rest of u_nlms'))
        if keys[0] == '(no unit)' and cell.startswith(PHYSICAL):
            keys.append('  fill, decap and tap cells')
        for key in keys:
            entry = units[key]
            entry[0] += 1
            entry[1] += k == 'register'
            mw = values[3] + adders.get(cell, 0.0)
            entry[2] += mw
            if k in ('register', 'clock', 'logic'):
                entry[('register', 'clock', 'logic').index(k) + 3] += mw
    order = sorted((u for u in units if not u.startswith('  ')), key=lambda u: (kinds.get(u) == 'sram', -units[u][2]))
    rows = []
    for unit in order:
        count, registers, mw, *split = units[unit]
        rows.append([unit, count, registers, mw, *(['', '', ''] if unit in power else split), share(mw)])
        for sub in sorted(u for u in units if u.startswith('  ')):
            if (unit == 'u_nlms' and not sub.startswith('  fill')) or (unit == '(no unit)' and sub.startswith('  fill')):
                rows.append([sub, *units[sub], share(units[sub][2])])
    rows.append(['total', len(power), sum(units[u][1] for u in order), sum(units[u][2] for u in order), '', '', '', ''])
    table('Power by unit, mW (macros with their adders; SRAMs on their own rows)',
          ['unit', 'cells', 'registers', 'total', 'register mW', 'clock mW', 'combinational mW', 'share'], rows, tables)

    # Clock trace of every register, SRAM and hardened macro
    tracer = Tracer(netlist, root)
    clock_density = pin_activity(activity, '', root)[0]
    if abs(clock_density * period / 2 - 1) > 1e-3:
        fail(f'{root} toggles {clock_density:.6g} times/s, but its period is {period * 1e9:.4f} ns')
    sinks = {}
    for name in sorted(sequential):
        pins = netlist.cells[name][1]
        pin = 'CLK' if 'CLK' in pins else 'clk' if 'clk' in pins else None
        if pin is None:
            fail(f'register {name} has no clock pin')
        sinks[name] = tracer.trace(tracer.net(name, pin), name)
    gates = sorted(name for name in clock if power[name][0].startswith('ICG'))
    parents = {gate: tracer.trace(tracer.net(gate, 'CLK'), gate) for gate in gates}
    clocked = sum(end[0] != 'tied' for end in sinks.values())
    if clocked != root_registers:
        fail(f'{clocked} registers traced to a clock, clocks.log counts {root_registers} on {root}')

    def chain(end):
        state, gate, path = end
        while True:
            yield from path
            if state != 'gate':
                return
            yield gate
            state, gate, path = parents[gate]

    # Clock network by level, and shared out over the registers it clocks
    served = collections.defaultdict(collections.Counter)
    for name, end in sinks.items():
        key = (name if kinds[name] in ('sram', 'hard') else unit_of(name), end[1] if end[0] == 'gate' else None)
        for instance in chain(end):
            served[instance][key] += 1
    levels = collections.defaultdict(lambda: [0, 0.0])
    tree = collections.Counter()
    for name in sorted(clock):
        mw = power[name][1][3]
        if power[name][0].startswith('ICG'):
            level = 'clock gates'
        else:
            if 'A' not in netlist.cells[name][1]:
                fail(f'clock instance {name} has no A pin')
            end = tracer.trace(tracer.net(name, 'A'), name)
            level = tree_level(name, end[0] == 'gate')
            if name not in served:
                served[name] = served[end[2][0] if end[2] else end[1]]
        levels[level][0] += 1
        levels[level][1] += mw
        count = sum(served[name].values())
        for key, n in served[name].items():
            tree[key] += mw * n / count
        if not count:
            tree[('(no registers)', None)] += mw

    def position(level):
        depth = re.search(r'level (\d+)', level)
        return level.startswith('behind'), level != 'clock gates', depth is None, int(depth.group(1)) if depth else 0, level

    clock_mw = sums['clock'][4]
    rows = [[level, n, mw, f'{100 * mw / clock_mw:.1f}%'] for level, (n, mw) in sorted(levels.items(), key=lambda x: position(x[0]))]
    table("Clock network by level, from the flow's names (mW)", ['part', 'cells', 'mW', 'of clock'], rows, tables)

    # Gates
    rows = []
    families = collections.defaultdict(lambda: [0, 0, 0.0, 0.0, set()])
    behind = collections.defaultdict(lambda: [0, 0.0])
    for name, end in sinks.items():
        if end[0] == 'gate':
            behind[end[1]][0] += 1
            behind[end[1]][1] += power[name][1][3]
    for gate in gates:
        fraction = pin_activity(activity, gate, 'GCLK')[0] / clock_density
        parent = parents[gate][1] if parents[gate][0] == 'gate' else parents[gate][0]
        rows.append([gate, parent, behind[gate][0], f'{fraction:.4f}', f'{fraction * FRAME:.1f}'])
        family = families[re.sub(r'\[\d+\]', '[k]', gate)]
        family[0] += 1
        family[1] += behind[gate][0]
        family[2] += behind[gate][1]
        family[3] += sum(mw for (_, g), mw in tree.items() if g == gate)
        family[4].add(f'{fraction * FRAME:.1f}')
    table(f'Clock gates (clk {clock_density:.5g} transitions/s)',
          ['gate', 'clock from', 'registers', 'open', 'cycles/frame'], rows, tables)
    rows = [[f, n, regs, mw, clock_share, ' to '.join(sorted(c, key=float))]
            for f, (n, regs, mw, clock_share, c) in sorted(families.items())]
    table('Clock gates by kind (mW)', ['gate', 'gates', 'registers', 'registers mW', 'clock mW', 'cycles/frame'],
          rows, tables)

    # Coverage by unit
    quiet = clock_density / 2 / FRAME
    coverage = collections.defaultdict(lambda: [0, 0, 0, 0, 0.0, 0.0, 0.0, 0.0, 0, 0.0])
    for (unit, gate), mw in tree.items():
        coverage[unit][6 if gate else 7] += mw
    for name, end in sinks.items():
        if kinds[name] != 'register':
            continue
        entry = coverage[unit_of(name)]
        mw = power[name][1][3]
        entry[0] += 1
        if end[0] == 'tied':
            entry[3] += 1
        elif end[0] == 'gate':
            entry[1] += 1
            entry[4] += mw
        else:
            entry[2] += 1
            entry[5] += mw
            output = 'QN' if 'QN' in netlist.cells[name][1] else 'Q'
            if pin_activity(activity, name, output)[0] <= quiet:
                entry[8] += 1
                entry[9] += mw
    units_seen = [u for u in coverage if coverage[u][0]]
    rows = [[u, *coverage[u]] for u in sorted(units_seen, key=lambda u: -coverage[u][5])]
    rows.append(['total', *(sum(coverage[u][i] for u in units_seen) for i in range(10))])
    table('Registers behind a gate by unit, mW (clock: their share of the clock network; '
          'quiet: ungated, at most one output change a frame)',
          ['unit', 'registers', 'gated', 'ungated', 'clock tied', 'gated mW', 'ungated mW', 'clock mW, gated',
           'clock mW, ungated', 'quiet', 'quiet mW'], rows, tables)

    rows = []
    for name in sorted(n for n in sinks if kinds[n] in ('sram', 'hard')):
        end = sinks[name]
        state = f'behind {end[1]}' if end[0] == 'gate' else 'ungated'
        enable = ''
        if kinds[name] == 'sram':
            rate, duty = pin_activity(activity, name, 'ce_in')
            enable = f'{duty * FRAME:.2f} cycles in {rate / clock_density * FRAME:.2f} runs'
        rows.append([name, power[name][0], state, f"{pin_activity(activity, name, 'clk')[0]:.5g}",
                     sum(mw for (u, _), mw in tree.items() if u == name), enable])
    table('Macro clocks (ce_in high per 16-cycle frame)',
          ['macro', 'cell', 'clk', 'clk density /s', 'clock mW', 'ce_in'], rows, tables)

    if args.report_json:
        json.dump([{'title': t, 'rows': [dict(zip(h, map(cell_text, r))) for r in rows]} for t, h, rows in tables],
                  sys.stdout, indent=1)
        print()
    else:
        render(tables)

    if args.outside_max is not None:
        outside = total - macro_mw
        verdict = 'within' if outside <= args.outside_max else 'above'
        print(f'power outside the macros: {outside:.3f} mW, {verdict} {args.outside_max:.3f} mW')
        if outside > args.outside_max:
            sys.exit(1)


if __name__ == '__main__':
    main()
