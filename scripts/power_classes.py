#!/usr/bin/env python3
"""Power by class from the sign-off command's instance table.

Reads the sign-off command's power instance table (power/instances.tsv of a
sign-off run), the pin activity that it was computed with
(activity/activity.tcl), and the layout's final netlist, and writes:

  classes.tsv   power by class: SRAMs, flip-flops behind a gate and free, clock
                gates, clock buffers, top-level repair cells by kind, logic in
                each unit
  banks.tsv     each register bank with its width, domain, clock (free or the
                gate it sits behind), its power, and, given a VCD of the same
                workload on the RTL, its idle share and the saving that a gate
                would give
  repair.tsv    rebuffers and hold buffers by the unit that drives them and the
                unit that they feed, and hold buffers by the pin that they end on
  srams.tsv     each SRAM's enable duty and power

Every figure is in mW at the sign-off command's power corner. The script fails
on a netlist line, an instance or a table row that it can't place, so that no
class is silently left out.

usage: power_classes.py --netlist V --instances TSV --activity TCL
                        [--vcd VCD --period NS] --out DIR [--summary]
"""
import argparse
import collections
import math
import os
import re
import sys

INST_RE = re.compile(r'^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\);', re.M | re.S)
PIN_RE = re.compile(r'\.(\w+)\(\s*(\\\S+|[^(){}\s]+)?\s*\)')
OUTPUT_PINS = {'Y', 'Q', 'QN', 'GCLK', 'H', 'L', 'CON', 'SN'}
FLOP_RE = re.compile(r'^(SDF|DFF|ASYNC_DFF|DHL|DLL)')
BUFFER_RE = re.compile(r'^(BUF|CKINV|INV|HB)')
SUFFIX_RE = re.compile(r'\$_[A-Z0-9_]+_$')
BIT_RE = re.compile(r'\[(\d+)\]$')
DIVIDERS = {'u_clock_reset.u_mem_divider.u_icg': 'clk_mem', 'u_clock_reset.u_cfg_divider.u_icg': 'clk_cfg'}


def plain(name):
    """Netlist name without Verilog escapes."""
    name = name.strip()
    return name[1:] if name.startswith('\\') else name


def read_netlist(path):
    text = open(path).read()
    module = text.find('module ')
    body = text[text.find(';', module) + 1:]
    cells, pins = {}, {}
    for match in INST_RE.finditer(body):
        cell, name, conns = match.group(1), plain(match.group(2)), match.group(3)
        if cell in ('input', 'output', 'wire', 'inout', 'assign'):
            continue
        cells[name] = cell
        pins[name] = {p: plain(n) for p, n in PIN_RE.findall(conns) if n}
    if not cells:
        sys.exit('FAIL power_classes: no instances read from ' + path)
    driver = {}
    for name, conn in pins.items():
        for pin, net in conn.items():
            if pin in OUTPUT_PINS:
                driver[net] = name
    return cells, pins, driver


def read_instances(path):
    power = {}
    with open(path) as table:
        head = table.readline().rstrip('\n').split('\t')
        if head[:6] != ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']:
            sys.exit('FAIL power_classes: unknown instance table heading ' + repr(head))
        for number, line in enumerate(table, 2):
            row = line.rstrip('\n').split('\t')
            if len(row) != 6:
                sys.exit('FAIL power_classes: %s line %d has %d fields' % (path, number, len(row)))
            power[row[0]] = (row[1], float(row[2]) * 1e3, float(row[3]) * 1e3, float(row[4]) * 1e3, float(row[5]) * 1e3)
    return power


def read_activity(path):
    rate = {}
    line_re = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for number, line in enumerate(open(path), 1):
        match = line_re.match(line.rstrip('\n'))
        if not match:
            # the table ends where the code that applies it starts
            if rate and line.startswith('foreach '):
                break
            sys.exit('FAIL power_classes: %s line %d not read' % (path, number))
        rate[match.group(1).replace('\\', '')] = (float(match.group(2)), float(match.group(3)))
    return rate


def trace_clock(net, cells, pins, driver, seen):
    """Gates on the way from a clock pin's net to its root, and the tree cells passed."""
    gates, tree = [], []
    for _ in range(200):
        inst = driver.get(net)
        if inst is None:
            return gates, tree, net
        cell = cells[inst]
        tree.append(inst)
        if cell.startswith('ICG'):
            if inst in DIVIDERS:
                return gates, tree, DIVIDERS[inst]
            gates.append(inst)
            net = pins[inst]['CLK']
        elif BUFFER_RE.match(cell):
            net = pins[inst]['A']
        else:
            return gates, tree, inst
    sys.exit('FAIL power_classes: clock trace from %s did not end' % net)


def bank_of(name):
    base = SUFFIX_RE.sub('', name)
    match = BIT_RE.search(base)
    return (base[:match.start()], int(match.group(1))) if match else (base, 0)


def unit_of(name):
    return name.split('.', 1)[0] if '.' in name else ''


def read_vcd_changes(path, banks_by_domain, clocks, start_signal, group_bits):
    """Share of each domain's clock edges in which a bank's value changed.

    banks_by_domain: domain -> {bank name: RTL path}. clocks: domain -> VCD path
    of its clock. Counting starts at the first edge after start_signal rises.
    Besides the bank as a whole, groups of group_bits bits (from bit 0) are
    counted: changed_groups[key] sums, over edges, the groups that changed.
    """
    wanted = {}
    for domain, banks in banks_by_domain.items():
        for bank, path_name in banks.items():
            wanted.setdefault(path_name, []).append((domain, bank))
    clock_path = {p: d for d, p in clocks.items()}
    ids, width, clock_id, scope = {}, {}, {}, []
    start_id = None
    with open(path) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == '$scope':
                scope.append(words[2])
            elif words[0] == '$upscope':
                scope.pop()
            elif words[0] == '$var':
                full = '.'.join(scope + [words[4]])
                if full in wanted:
                    ids.setdefault(words[3], []).extend(wanted[full])
                    for key in wanted[full]:
                        width[key] = int(words[2])
                if full in clock_path:
                    clock_id[words[3]] = clock_path[full]
                if full == start_signal:
                    start_id = words[3]
            elif words[0] == '$enddefinitions':
                break
        missing = sorted(set(clocks) - set(clock_id.values()))
        if missing or start_id is None:
            sys.exit('FAIL power_classes: VCD lacks the clocks %s or %s' % (missing, start_signal))
        found = {key for value in ids.values() for key in value}
        by_domain = collections.defaultdict(list)
        for key in found:
            by_domain[key[0]].append(key)
        value = {key: '' for key in found}
        last = {key: '' for key in found}
        changed = collections.Counter()
        changed_groups = collections.Counter()
        edges = collections.Counter()
        clock_value = {d: '0' for d in clocks}
        started = False

        def close(block):
            nonlocal started
            rising = set()
            for ident, bits in block:
                if ident in clock_id:
                    domain = clock_id[ident]
                    if bits == '1' and clock_value[domain] != '1':
                        rising.add(domain)
                    clock_value[domain] = bits
                if ident == start_id and bits == '1':
                    started = True
            for domain in rising:
                if started:
                    edges[domain] += 1
                for key in by_domain[domain]:
                    now, before = value[key], last[key]
                    if now != before:
                        last[key] = now
                        if started:
                            changed[key] += 1
                            n = width[key]
                            now, before = now.rjust(n, '0')[::-1], before.rjust(n, '0')[::-1]
                            changed_groups[key] += sum(1 for k in range(0, n, group_bits)
                                                       if now[k:k + group_bits] != before[k:k + group_bits])
            for ident, bits in block:
                for key in ids.get(ident, ()):
                    value[key] = bits

        block = []
        for line in vcd:
            if line.startswith('#'):
                close(block)
                block = []
            elif line[0] in '01xz':
                block.append((line[1:].strip(), line[0]))
            elif line[0] == 'b':
                bits, ident = line[1:].split()
                block.append((ident, bits))
        close(block)
    return changed, changed_groups, edges, width, found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--instances', required=True)
    parser.add_argument('--activity', required=True)
    parser.add_argument('--vcd')
    parser.add_argument('--period', type=float, default=0.833)
    parser.add_argument('--scope', default='adrift_rec_tb.dut')
    parser.add_argument('--group-bits', type=int, default=16)
    parser.add_argument('--out', required=True)
    parser.add_argument('--summary', action='store_true')
    args = parser.parse_args()

    cells, pins, driver = read_netlist(args.netlist)
    power = read_instances(args.instances)
    activity = read_activity(args.activity)
    root_rate = activity.get('clk_root', (0, 0))[0]
    if root_rate <= 0:
        sys.exit('FAIL power_classes: no activity on clk_root')
    cycle_rate = root_rate / 2.0

    unknown = [n for n in power if n not in cells and not power[n][0].startswith(('TAPCELL', 'FILLER', 'DECAP'))]
    if unknown:
        sys.exit('FAIL power_classes: %d table instances are not in the netlist, such as %s' % (len(unknown), unknown[:3]))

    # flops, their gates and domains, and the clock tree cells
    flop_gate, flop_domain, tree_cells = {}, {}, set()
    for name, cell in cells.items():
        if FLOP_RE.match(cell):
            gates, tree, root = trace_clock(pins[name].get('CLK', ''), cells, pins, driver, None)
            tree_cells.update(t for t in tree if not cells[t].startswith('ICG'))
            flop_gate[name] = gates[0] if gates else ''
            flop_domain[name] = root if root in ('clk_mem', 'clk_cfg') else 'clk_root'
    for name, cell in cells.items():
        if cell.startswith('fakeram'):
            for pin in ('clk',):
                if pin in pins[name]:
                    gates, tree, root = trace_clock(pins[name][pin], cells, pins, driver, None)
                    tree_cells.update(t for t in tree if not cells[t].startswith('ICG'))

    def kind(name, cell):
        if cell.startswith(('TAPCELL', 'FILLER', 'DECAP')):
            return 'physical cells (taps, fill, decap)'
        if name.startswith('spare_'):
            return 'spare cells'
        if cell.startswith('TIE'):
            return 'tie cells'
        if cell.startswith('fakeram'):
            return 'SRAMs (Liberty)'
        if FLOP_RE.match(cell):
            return 'flip-flops behind a clock gate' if flop_gate[name] else 'flip-flops on a free clock'
        if cell.startswith('ICG'):
            return 'clock gates (dividers included)'
        if name in tree_cells or name.startswith(('clkbuf_', 'clkload', 'crossing_delay_', 'useful_skew_')):
            return 'clock buffers and inverters'
        if '.' in name:
            return 'logic in ' + unit_of(name)
        for prefix, label in (('rebuffer', 'rebuffers'), ('hold', 'hold buffers'),
                              ('input', 'port buffers'), ('output', 'port buffers'),
                              ('port_input_buffer', 'port buffers')):
            if name.startswith(prefix):
                return label
        if name.startswith('_'):
            return 'logic at the top level'
        return 'other top-level repair (' + re.sub(r'\d+$', '', name) + ')'

    classes = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    inst_class = {}
    for name, cell in cells.items():
        if name not in power:
            if cell.startswith(('TAPCELL', 'FILLER', 'DECAP')):
                continue
            sys.exit('FAIL power_classes: %s (%s) is missing from the instance table' % (name, cell))
        label = kind(name, cell)
        inst_class[name] = label
        entry = classes[label]
        entry[0] += 1
        for i in range(4):
            entry[i + 1] += power[name][i + 1]
    total = sum(e[4] for e in classes.values())
    sram = classes['SRAMs (Liberty)'][4]
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, 'classes.tsv'), 'w') as out:
        out.write('class\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\n')
        for label, entry in sorted(classes.items(), key=lambda kv: -kv[1][4]):
            out.write('%s\t%d\t%.3f\t%.3f\t%.3f\t%.3f\n' % (label, *entry))
        out.write('all instances\t%d\t\t\t\t%.3f\n' % (sum(e[0] for e in classes.values()), total))
        out.write('standard cells (all but SRAMs)\t\t\t\t%.3f\t%.3f\n' % (
            sum(e[3] for l, e in classes.items() if not l.startswith('SRAM')), total - sram))

    # leaf nets: the clock power that each flop's clock pin draws from its leaf driver
    leaf_share = {}
    loads = collections.Counter()
    for name in flop_gate:
        loads[pins[name]['CLK']] += 1
    for name in flop_gate:
        net = pins[name]['CLK']
        leaf = driver.get(net)
        leaf_share[name] = power[leaf][2] / loads[net] if leaf in power and loads[net] else 0.0

    # per-flop clock power, read from free flops whose data never toggles
    idle_free = [power[n][1] + power[n][2] for n in flop_gate if not flop_gate[n]
                 and activity.get(n + '.QN', (1, 0))[0] == 0 and activity.get(n + '.CLK', (0, 0))[0] > 0]
    idle_free.sort()
    clock_per_flop = idle_free[len(idle_free) // 2] if idle_free else float('nan')

    # banks
    banks = collections.OrderedDict()
    for name in sorted(flop_gate):
        if name.startswith('spare_'):
            continue
        base, bit = bank_of(name)
        bank = banks.setdefault(base, {'bits': 0, 'gates': set(), 'domain': set(), 'enable': False,
                                       'reset': False, 'mw': 0.0, 'leaf': 0.0, 'clk_on': [], 'q': []})
        bank['bits'] += 1
        bank['gates'].add(flop_gate[name])
        bank['domain'].add(flop_domain[name])
        suffix = name[len(SUFFIX_RE.sub('', name)):]
        bank['enable'] |= 'E' in suffix.split('_')[1] if suffix else False
        bank['reset'] |= suffix.startswith('$_SDFF') or suffix.startswith('$_DFFSR')
        bank['mw'] += power[name][4]
        bank['leaf'] += leaf_share[name]
        domain_rate = cycle_rate * {'clk_root': 1.0, 'clk_mem': 0.5, 'clk_cfg': 0.25}[flop_domain[name]]
        bank['clk_on'].append(activity.get(name + '.CLK', (0, 0))[0] / 2.0 / domain_rate)
        bank['q'].append(activity.get(name + '.QN', (0, 0))[0] / domain_rate)

    changed = edges = None
    if args.vcd:
        by_domain = collections.defaultdict(dict)
        for base, bank in banks.items():
            domain = sorted(bank['domain'])[0]
            path = args.scope + '.' + re.sub(r'\[(\d+)\]\.', r'[\1].', base)
            by_domain[domain][base] = path
        clocks = {'clk_root': args.scope + '.u_clock_reset.clk_root_g',
                  'clk_mem': args.scope + '.u_clock_reset.clk_mem_g',
                  'clk_cfg': args.scope + '.u_clock_reset.clk_cfg_g'}
        changed, changed_groups, edges, width, found = read_vcd_changes(
            args.vcd, by_domain, clocks, args.scope + '.rst_root_n', args.group_bits)
        lost = [b for b in banks if (sorted(banks[b]['domain'])[0], b) not in found]
        if lost:
            sys.exit('FAIL power_classes: %d banks have no RTL signal in the VCD, such as %s' % (len(lost), lost[:5]))

    rows = []
    for base, bank in banks.items():
        domain = '/'.join(sorted(bank['domain']))
        gates = sorted(bank['gates'])
        clock = 'free' if gates == [''] else ('gated (%d gates)' % len([g for g in gates if g]) + (', part free' if '' in gates else ''))
        clk_on = sum(bank['clk_on']) / len(bank['clk_on'])
        idle = group_idle = saving = group_saving = ''
        if changed is not None:
            key = (sorted(bank['domain'])[0], base)
            count = edges[key[0]]
            # Synthesis may drop bits that are constant or unread, never add any.
            if not count or width[key] < bank['bits']:
                sys.exit('FAIL power_classes: %s has %d bits in the netlist and %d in the VCD, or no edges'
                         % (base, bank['bits'], width[key]))
            idle = 1.0 - changed[key] / count
            groups = math.ceil(width[key] / args.group_bits)
            group_idle = 1.0 - changed_groups[key] / (count * groups)
            if clock == 'free':
                # A gate saves the clock part of each flop and its share of the leaf net in idle
                # cycles, and costs about 1.4 uW at TT: one gate for the bank, or one for each group.
                clock_part = bank['bits'] * clock_per_flop + bank['leaf']
                saving = idle * clock_part - 0.0014
                group_saving = group_idle * clock_part - 0.0014 * groups
        rows.append((base, bank['bits'], domain, clock, 'yes' if bank['enable'] else 'no',
                     'yes' if bank['reset'] else 'no', bank['mw'], bank['leaf'], clk_on,
                     idle, saving, group_idle, group_saving))

    def best(row):
        values = [v for v in (row[10], row[12]) if v != '']
        return max(values) if values else -1.0

    rows.sort(key=lambda r: -best(r))

    def figure(value, digits):
        return '' if value == '' else '%.*f' % (digits, value)

    with open(os.path.join(args.out, 'banks.tsv'), 'w') as out:
        out.write('# clock power of one free flip-flop whose data holds: %.5f mW; groups of %d bits\n'
                  % (clock_per_flop, args.group_bits))
        out.write('bank\tbits\tdomain\tclock\tenable\treset\tflops_mw\tleaf_mw\tclock_on_share'
                  '\tidle_share\tgate_saving_mw\tgroup_idle_share\tgroup_gate_saving_mw\n')
        for r in rows:
            out.write('%s\t%d\t%s\t%s\t%s\t%s\t%.4f\t%.4f\t%.3f\t%s\t%s\t%s\t%s\n' % (
                r[:8] + (r[8], figure(r[9], 3), figure(r[10], 4), figure(r[11], 3), figure(r[12], 4))))

    # repair cells by source and sink unit, hold buffers by end pin
    loads_of = collections.defaultdict(list)
    for name, conn in pins.items():
        for pin, net in conn.items():
            if pin not in OUTPUT_PINS:
                loads_of[net].append((name, pin))

    def upstream(name):
        for _ in range(500):
            cell = cells[name]
            if not (name.startswith(('rebuffer', 'hold', 'input', 'output', 'split', 'load_slew', 'remap'))
                    and BUFFER_RE.match(cell)):
                return unit_of(name) or ('top' if name in cells else name)
            net = pins[name].get('A')
            if net is None or net not in driver:
                return 'port'
            name = driver[net]
        return '?'

    def downstream(name, depth=0):
        result = set()
        for load, pin in loads_of.get(pins[name].get('Y', ''), []):
            if load.startswith(('rebuffer', 'hold')) and depth < 500:
                result |= downstream(load, depth + 1)
            else:
                result.add((unit_of(load) or 'top', pin if cells[load].startswith(('SDF', 'fakeram')) else 'logic'))
        return result

    repair = collections.defaultdict(lambda: [0, 0.0])
    hold_pin = collections.defaultdict(lambda: [0, 0.0])
    for name, label in inst_class.items():
        if label not in ('rebuffers', 'hold buffers'):
            continue
        source = upstream(driver.get(pins[name].get('A', ''), name)) if pins[name].get('A') in driver else 'port'
        sinks = downstream(name)
        sink_units = '+'.join(sorted({u for u, _ in sinks})) or 'port'
        key = (label, source, sink_units if len(sink_units) < 60 else 'several')
        repair[key][0] += 1
        repair[key][1] += power[name][4]
        if label == 'hold buffers':
            end = '+'.join(sorted({p for _, p in sinks})) or 'port'
            hold_pin[end][0] += 1
            hold_pin[end][1] += power[name][4]
    with open(os.path.join(args.out, 'repair.tsv'), 'w') as out:
        out.write('kind\tfrom\tto\tcells\ttotal_mw\n')
        for key, (count, mw) in sorted(repair.items(), key=lambda kv: -kv[1][1]):
            out.write('%s\t%s\t%s\t%d\t%.3f\n' % (key + (count, mw)))
        out.write('\nhold buffers ending on\tcells\ttotal_mw\n')
        for key, (count, mw) in sorted(hold_pin.items(), key=lambda kv: -kv[1][1]):
            out.write('%s\t%d\t%.3f\n' % (key, count, mw))

    with open(os.path.join(args.out, 'srams.tsv'), 'w') as out:
        out.write('sram\tcell\tenable_duty\tclock_on_share\tliberty_mw\n')
        for name in sorted(n for n, c in cells.items() if c.startswith('fakeram')):
            ce = activity.get(name + '.ce_in')
            clk = activity.get(name + '.clk')
            if ce is None or clk is None:
                sys.exit('FAIL power_classes: no activity on %s.ce_in or .clk' % name)
            out.write('%s\t%s\t%.3f\t%.3f\t%.3f\n' % (name, cells[name], ce[1], clk[0] / 2.0 / cycle_rate, power[name][4]))

    if args.summary:
        print(open(os.path.join(args.out, 'classes.tsv')).read())
    print('PASS power_classes: %d instances in %d classes, %d banks, standard cells %.3f mW' % (
        len(inst_class), len(classes), len(banks), total - sram))


if __name__ == '__main__':
    main()
