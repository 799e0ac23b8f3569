#!/usr/bin/env python3
"""Cells and cell area of a synthesized lane netlist, by unit, sub-module and type.

python3 eco/c0_breakdown.py 1_2_yosys.v [--below u_nlms,u_lattice] [--json out.json]

Areas are the Liberty areas of the lane's slow-corner libraries. Macros (the SRAMs) are
counted apart from standard cells, as the sign-off's synth_cells does. The BUF and INV cells
are sorted by where they sit, from the netlist's connections alone (see classify()).
"""
import argparse
import collections
import gzip
import json
import os
import re
import sys

FLOW_HOME = os.environ.get('FLOW_HOME', '/opt/orfs/flow')
NLDM = os.path.join(FLOW_HOME, 'platforms/asap7/lib/NLDM')
LIBS = ['asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz', 'asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz',
        'asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz', 'asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib',
        'asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz', 'fakeram7_64x28.lib']
MACROS = ('fakeram',)
ADDERS = ('FAx', 'HAx')


# Liberty

def read_liberty(paths):
    area, outputs = {}, collections.defaultdict(set)
    cell = pin = None
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as f:
            for line in f:
                s = line.strip()
                m = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)', s)
                if m:
                    cell, pin = m.group(1), None
                    continue
                m = re.match(r'area\s*:\s*([\d.eE+-]+)', s)
                if m and cell and cell not in area:
                    area[cell] = float(m.group(1))
                    continue
                m = re.match(r'(?:pin|bus)\s*\(\s*"?(\w+)"?\s*\)', s)
                if m:
                    pin = m.group(1)
                    continue
                m = re.match(r'direction\s*:\s*(\w+)', s)
                if m and cell and pin and m.group(1) == 'output':
                    outputs[cell].add(pin)
    return area, outputs


# Netlist

IDENT = r'(?:\\\S+|[A-Za-z_][\w$]*)'


def strip(name):
    return name[1:] if name.startswith('\\') else name


def split_bits(expr, widths):
    """Bits of a connection, MSB first, as (net, index) or ('const', value)"""
    expr = expr.strip()
    if not expr:
        return []
    if expr.startswith('{'):
        bits = []
        depth, part = 0, ''
        for ch in expr[1:-1]:
            if ch == ',' and depth == 0:
                bits += split_bits(part, widths)
                part = ''
                continue
            depth += ch == '{'
            depth -= ch == '}'
            part += ch
        return bits + split_bits(part, widths)
    m = re.match(r"(\d+)'([bh])([0-9a-fA-FxzXZ]+)$", expr)
    if m:
        n = int(m.group(1))
        v = bin(int(m.group(3), 16))[2:] if m.group(2) == 'h' and 'x' not in m.group(3).lower() else m.group(3)
        v = v.zfill(n)[-n:]
        return [('const', c) for c in v]
    m = re.match(r'(\\\S+|[\w$]+)\s*(?:\[(\d+)(?::(\d+))?\])?$', expr)
    if not m:
        raise ValueError(expr)
    net = strip(m.group(1))
    if m.group(2) is None:
        msb, lsb = widths.get(net, (0, 0))
    else:
        msb = int(m.group(2))
        lsb = int(m.group(3)) if m.group(3) is not None else msb
    step = -1 if msb >= lsb else 1
    return [(net, i) for i in range(msb, lsb + step, step)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}                      # port -> direction
        self.widths = {}                     # net -> (msb, lsb)
        self.port_order = []
        self.insts = []                      # (type, name, {pin: [bits]})


def read_netlist(path):
    text = open(path).read()
    mods = {}
    for m in re.finditer(r'^module\s+(' + IDENT + r')\s*\((.*?)\);(.*?)^endmodule', text, re.M | re.S):
        mod = Module(strip(m.group(1)))
        body = m.group(3)
        for d in re.finditer(r'^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(' + IDENT + r')\s*;', body, re.M):
            net = strip(d.group(4))
            if d.group(2) is not None:
                mod.widths[net] = (int(d.group(2)), int(d.group(3)))
            if d.group(1) != 'wire':
                mod.ports[net] = d.group(1)
                mod.port_order.append(net)
        for i in re.finditer(r'^\s+(' + IDENT + r')\s+(' + IDENT + r')\s*\((.*?)\);', body, re.M | re.S):
            kind = strip(i.group(1))
            if kind in ('input', 'output', 'inout', 'wire', 'assign', 'reg'):
                continue
            pins = {}
            for c in re.finditer(r'\.(' + IDENT + r')\s*\(([^()]*)\)', i.group(3)):
                pins[strip(c.group(1))] = split_bits(c.group(2), mod.widths)
            mod.insts.append((kind, strip(i.group(2)), pins))
        mods[mod.name] = mod
    return mods


def port_bits(mod, port):
    msb, lsb = mod.widths.get(port, (0, 0))
    step = -1 if msb >= lsb else 1
    return [(port, i) for i in range(msb, lsb + step, step)]


# Hierarchy

def fold(name):
    """g_engine[2].u_engine -> u_engine: generate blocks folded into their instance"""
    return re.sub(r'\[\d+\]$', '', name.split('.')[-1])


def walk(mods, name, path, out):
    """Yield (instance path, module) for every module instance under name"""
    out.append((path, mods[name]))
    for kind, inst, _ in mods[name].insts:
        if kind in mods:
            walk(mods, kind, path + [inst], out)
    return out


# Buffers and inverters

def classify(mod, lib_out, mods):
    """Place of each BUF and INV of one module: {instance name: class}

    Per module, from local connections:
      BUF port to port     A is a port (or tie) of the module, Y an output port: a wire joining two
                           ports, which insbuf turns into a buffer after ABC
      BUF to output port   Y is an output port, A internal logic
      BUF internal         both ends internal: ABC's fanout and load buffering
      INV flop output      A is a flop's QN; split by what Y feeds (output port, flop D, logic)
      INV input port       A is an input port of the module
      INV adder output     A is a full or half adder's CON or SN (the stock adder map's inverters)
      INV adder input      Y feeds a full or half adder
      INV logic            the rest
    """
    drivers, loads = {}, collections.defaultdict(list)
    for p, d in mod.ports.items():
        for b in port_bits(mod, p):
            if d == 'input':
                drivers[b] = ('port', p)
            else:
                loads[b].append(('port', p))
    for kind, inst, pins in mod.insts:
        if kind in mods:
            sub = mods[kind]
            for pin, bits in pins.items():
                for b in bits:
                    if sub.ports.get(pin) == 'output':
                        drivers[b] = ('sub', kind, pin)
                    else:
                        loads[b].append(('sub', kind, pin))
            continue
        outs = lib_out.get(kind, set())
        for pin, bits in pins.items():
            for b in bits:
                if pin in outs:
                    drivers[b] = ('cell', kind, pin)
                else:
                    loads[b].append(('cell', kind, pin))
    place = {}
    for kind, inst, pins in mod.insts:
        if kind in mods or not (kind.startswith('BUF') or kind.startswith('INV')):
            continue
        a = pins.get('A', [None])[0]
        y = pins.get('Y', [None])[0]
        drv = drivers.get(a, ('none',))
        ys = loads.get(y, [])
        y_port = any(l[0] == 'port' for l in ys)
        a_port = drv[0] == 'port' or a is not None and (a[0] in mod.ports or a[0] == 'const')
        a_tie = drv[0] == 'cell' and drv[1].startswith('TIE')
        if kind.startswith('BUF'):
            if y_port and (a_port or a_tie):
                place[inst] = 'BUF port to port'
            elif y_port:
                place[inst] = 'BUF to output port'
            else:
                place[inst] = 'BUF internal'
        else:
            if drv[0] == 'cell' and drv[1].startswith('DFF') and drv[2] == 'QN':
                cells = [l for l in ys if l[0] == 'cell']
                if y_port or any(l[0] == 'sub' for l in ys):
                    place[inst] = 'INV flop output, to a port'
                elif cells and all(l[1].startswith('DFF') and l[2] == 'D' for l in cells):
                    place[inst] = 'INV flop output, to flop D only'
                else:
                    place[inst] = 'INV flop output, to logic'
            elif drv[0] == 'port':
                place[inst] = 'INV on input port'
            elif drv[0] == 'cell' and drv[1].startswith(ADDERS):
                place[inst] = 'INV adder output'
            elif any(l[0] == 'cell' and l[1].startswith(ADDERS) for l in ys):
                place[inst] = 'INV adder input'
            else:
                place[inst] = 'INV logic'
    return place


# Report

def short(cell):
    return re.sub(r'_ASAP7_75t_\w+$', '', cell)


def breakdown(path, below):
    area, lib_out = read_liberty([os.path.join(NLDM, f) for f in LIBS])
    mods = read_netlist(path)
    used = {k for m in mods.values() for k, _, _ in m.insts}
    tops = [m for m in mods if m not in used]
    top = tops[0]
    places = {name: classify(m, lib_out, mods) for name, m in mods.items()}
    missing = set()

    cells = []                                    # (path, type, place)
    for p, mod in walk(mods, top, [], []):
        for kind, inst, _ in mod.insts:
            if kind in mods:
                continue
            if kind not in area:
                missing.add(kind)
            cells.append((p, kind, places[mod.name].get(inst)))

    def tally(select):
        c = collections.Counter()
        a = collections.Counter()
        for p, kind, place in cells:
            key = select(p, kind, place)
            if key is None:
                continue
            c[key] += 1
            a[key] += area.get(kind, 0.0)
        return c, a

    std = [x for x in cells if not x[1].startswith(MACROS)]
    macro = [x for x in cells if x[1].startswith(MACROS)]
    result = {
        'netlist': os.path.abspath(path),
        'cells': len(std),
        'area': sum(area.get(k, 0) for _, k, _ in std),
        'macros': len(macro),
        'macro_area': sum(area.get(k, 0) for _, k, _ in macro),
        'flops': sum(1 for _, k, _ in std if k.startswith('DFF')),
        'missing_area': sorted(missing),
    }
    is_std = lambda kind: not kind.startswith(MACROS)
    uc, ua = tally(lambda p, k, _: (fold(p[0]) if p else '(top level)') if is_std(k) else None)
    result['units'] = {u: {'cells': uc[u], 'area': ua[u]} for u in uc}
    unit_types = collections.defaultdict(collections.Counter)
    for p, k, _ in std:
        unit_types[fold(p[0]) if p else '(top level)'][short(k)] += 1
    for u in result['units']:
        result['units'][u]['types'] = dict(unit_types[u].most_common(6))
    tc, ta = tally(lambda p, k, _: short(k) if is_std(k) else None)
    result['types'] = {t: {'cells': tc[t], 'area': ta[t]} for t in tc}
    result['below'] = {}
    for unit in below:
        sc, sa = tally(lambda p, k, _: ((fold(p[1]) if len(p) > 1 else '(own logic)')
                                        if p and fold(p[0]) == unit and is_std(k) else None))
        n = collections.Counter(fold(p[1]) for p, _ in walk(mods, top, [], []) if len(p) == 2 and fold(p[0]) == unit)
        result['below'][unit] = {s: {'cells': sc[s], 'area': sa[s], 'instances': n.get(s, 1)} for s in sc}
    pc, pa = tally(lambda p, k, place: place)
    result['bufinv'] = {c: {'cells': pc[c], 'area': pa[c]} for c in pc}
    bu = collections.defaultdict(collections.Counter)
    for p, k, place in std:
        if place:
            bu[fold(p[0]) if p else '(top level)'][place] += 1
    result['bufinv_units'] = {u: dict(c) for u, c in bu.items()}
    return result


def table(rows, head):
    widths = [max(len(str(r[i])) for r in rows + [head]) for i in range(len(head))]
    line = lambda r: '  '.join(str(v).rjust(w) if i else str(v).ljust(w) for i, (v, w) in enumerate(zip(r, widths)))
    return '\n'.join([line(head), line(['-' * w for w in widths])] + [line(r) for r in rows])


def show(r):
    print(f"{r['netlist']}")
    print(f"standard cells {r['cells']:,}, {r['area']:,.1f} um2; flops {r['flops']:,}; "
          f"macros {r['macros']}, {r['macro_area']:,.1f} um2")
    if r['missing_area']:
        print('no Liberty area for', ', '.join(r['missing_area']))
    print('\nBy unit')
    units = sorted(r['units'].items(), key=lambda x: -x[1]['area'])
    print(table([[u, f"{v['cells']:,}", f"{v['area']:,.1f}",
                  ', '.join(f'{k} {n}' for k, n in list(v['types'].items())[:5])] for u, v in units],
                ['unit', 'cells', 'um2', 'top types']))
    for unit, subs in r['below'].items():
        print(f'\nBelow {unit}')
        rows = sorted(subs.items(), key=lambda x: -x[1]['area'])
        print(table([[s + (f" (x{v['instances']})" if v['instances'] > 1 else ''), f"{v['cells']:,}",
                      f"{v['area']:,.1f}"] for s, v in rows], ['sub-module', 'cells', 'um2']))
    print('\nBy type')
    types = sorted(r['types'].items(), key=lambda x: -x[1]['cells'])
    print(table([[t, f"{v['cells']:,}", f"{v['area']:,.1f}", f"{100 * v['area'] / r['area']:.1f}%"]
                 for t, v in types[:30]], ['type', 'cells', 'um2', 'area share']))
    print('\nWhere the BUF and INV cells sit')
    rows = sorted(r['bufinv'].items())
    print(table([[c, f"{v['cells']:,}", f"{v['area']:,.1f}"] for c, v in rows], ['class', 'cells', 'um2']))
    classes = sorted(r['bufinv'])
    abbrev = lambda c: c.replace('BUF ', 'B:').replace('INV ', 'I:').replace('flop output', 'QN').replace(', to ', '>').replace('adder ', 'FA ')
    units = sorted(r['bufinv_units'], key=lambda u: -r['units'][u]['area'])
    print()
    print(table([[u] + [r['bufinv_units'][u].get(c, 0) for c in classes] for u in units],
                ['unit'] + [abbrev(c) for c in classes]))


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument('netlist')
    ap.add_argument('--below', default='u_nlms,u_lattice')
    ap.add_argument('--json')
    args = ap.parse_args()
    r = breakdown(args.netlist, [u for u in args.below.split(',') if u])
    show(r)
    if args.json:
        with open(args.json, 'w') as f:
            json.dump(r, f, indent=1)


if __name__ == '__main__':
    main()
