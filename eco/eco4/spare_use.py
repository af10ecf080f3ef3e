# ============================================================================
# spare_use.py : the spares that ECO 4 uses, with their loads
# ============================================================================

"""Reads the edit table, the spare cluster list and ECO 4's DEF, and
prints for each used spare its kind, master, threshold, cluster and
place, and each pin that its output drives with the distance to it, and
then the pins freed from tie nets and the nets changed. The distance to a
standard cell is taken to its origin, and to a macro of a --lef file to
the pin itself. Fails on a name of the table that the DEF does not hold,
and on a macro load that no --lef file describes."""

import argparse
import re
import sys

THRESHOLDS = {'R': 'RVT', 'L': 'LVT', 'SL': 'SLVT'}


def read_def(path):
    text = open(path).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    components = {}
    section = text[text.index('\nCOMPONENTS'):text.index('END COMPONENTS')]
    for match in re.finditer(r'- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)', section):
        components[match.group(1).replace('\\', '')] = (match.group(2), int(match.group(3)) / units,
                                                        int(match.group(4)) / units, match.group(5))
    nets = {}
    section = text[text.index('\nNETS'):text.index('END NETS')]
    for match in re.finditer(r'\n\s*- (\S+)(.*?);', section, re.S):
        head = match.group(2).split('+')[0]
        nets[match.group(1).replace('\\', '')] = [(inst.replace('\\', ''), pin)
                                                   for inst, pin in re.findall(r'\( (\S+) (\S+) \)', head)]
    return components, nets


def read_lef_pins(paths):
    """Centre of each pin's first rectangle, by macro and pin, in um from
    the macro's origin"""
    pins = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if words[:1] == ['MACRO']:
                macro = words[1]
            elif words[:1] == ['PIN'] and macro:
                pin = words[1]
            elif words[:1] == ['RECT'] and macro and pin and (macro, pin) not in pins:
                x0, y0, x1, y1 = (float(word) for word in words[1:5])
                pins[(macro, pin)] = ((x0 + x1) / 2, (y0 + y1) / 2)
            elif words[:1] == ['END'] and len(words) > 1 and words[1] == pin:
                pin = None
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--edits', required=True)
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--lef', action='append', default=[], help='LEF of the macros that a spare drives')
    args = parser.parse_args()

    components, nets = read_def(args.def_path)
    macro_pins = read_lef_pins(args.lef)
    moves = []
    for line in open(args.edits):
        fields = line.split('#')[0].split()
        if len(fields) == 4 and fields[0] != 'chain':
            moves.append(fields)
    if not moves:
        print('spare_use: no pin move in %s' % args.edits)
        return 1
    failed = 0
    used = []
    for inst, pin, old, new in moves:
        if inst not in components:
            print('spare_use: %s is not in the DEF' % inst)
            failed += 1
        for net in (old, new):
            if net != '-' and net not in nets and not net.startswith('spare_'):
                print('spare_use: net %s is not in the DEF' % net)
                failed += 1
        if inst.startswith('spare_') and inst not in used:
            used.append(inst)
    if failed:
        print('spare_use: FAIL')
        return 1

    print("%-18s %-6s %-20s %-5s %-8s %14s  %s" % ("spare", "kind", "master", "Vt", "cluster", "origin (um)",
                                                  'drives (distance um)'))
    for inst in used:
        master, x, y, _ = components[inst]
        cluster, kind = inst.split('_')[1], inst.split('_')[2]
        flavour = THRESHOLDS.get(master.rsplit('_', 1)[-1], '?')
        output = [new for name, pin, old, new in moves if name == inst and old == '-']
        loads = []
        for net in output:
            for load, pin in nets.get(net, []):
                if load == inst or load not in components:
                    continue
                load_master, lx, ly, orient = components[load]
                if '_ASAP7_' not in load_master:
                    if (load_master, pin) not in macro_pins or orient != 'N':
                        print('spare_use: no pin %s of macro %s (orientation %s) in the LEF files' % (pin, load_master, orient))
                        return 1
                    px, py = macro_pins[(load_master, pin)]
                    lx, ly = lx + px, ly + py
                loads.append('%s/%s (%.1f)' % (load, pin, abs(lx - x) + abs(ly - y)))
        print('%-18s %-6s %-20s %-5s %-8s %6.1f %6.1f  %s' % (inst, kind, master, flavour, cluster, x, y,
                                                           ', '.join(loads)))
    freed = [(inst, pin, old) for inst, pin, old, new in moves if old.startswith('spare_')]
    changed = sorted({net for _, _, old, new in moves for net in (old, new)
                      if net != '-' and not net.startswith('spare_')})
    print('spare_use: %d spares used, %d pins freed from tie nets, %d functional nets changed, %d of them new'
          % (len(used), len(freed), len(changed), len([net for net in changed if net.startswith('eco4_')])))
    print('spare_use: PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
