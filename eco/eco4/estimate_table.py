# ============================================================================
# estimate_table.py : ECO 4's planned and routed slack side by side
# ============================================================================

"""Reads the estimate logs of make eco4-plan and make eco4-estimate and
prints, for each pin and mode, the plan's estimate and, unless --plan,
the routed figure, of setup at SS and of hold at FF. Fails when a log or
a figure is missing, other than the untimed ones listed below, when a
setup slack at SS in functional mode is below the 50 ps bar or a hold
slack at FF is negative: the estimate's with --plan, else the routed
one's."""

import re
import sys

SETUP_BAR_PS = 50.0
# pins that no check times, with the reason; any other pin without a
# figure fails
UNTIMED = {
    'spare_c000_and5/C': 'on the tie high net',
    'spare_c000_and5/D': 'on the tie high net',
    'spare_c000_and5/E': 'on the tie high net',
    'spare_c006_and5/C': 'on the tie high net',
    'spare_c006_and5/D': 'on the tie high net',
    'spare_c006_and5/E': 'on the tie high net',
    'spare_c000_ao21/B': 'on the tie low net',
    'spare_c006_ao21/B': 'on the tie low net',
}
# hold alone: the register index is a ring_clk register read by core_clk
# through the ring's handshake, whose paths are timed for setup only
SETUP_ONLY = {'_056126_/Y'}
LINE = re.compile(r'^estimate: (plan|routed) (func|shift) (slow|fast) (input|driver)\s+(\S+)\s+setup\s+(\S+) hold\s+(\S+)$')


def number(text):
    return None if text == '-' else float(text)


def main(arguments):
    plan_only = arguments[:1] == ['--plan']
    paths = arguments[1:] if plan_only else arguments
    figures = {}
    sessions = set()
    for path in paths:
        with open(path) as log:
            for line in log:
                match = LINE.match(line.rstrip('\n'))
                if match:
                    stage, mode, corner, kind, pin, setup, hold = match.groups()
                    sessions.add((stage, mode, corner))
                    figures[(mode, pin, stage, corner)] = (kind, number(setup), number(hold))
    stages = ('plan',) if plan_only else ('plan', 'routed')
    expected = {(stage, mode, corner) for stage in stages for mode in ('func', 'shift')
                for corner in ('slow', 'fast')}
    if sessions != expected:
        print('estimate_table: sessions missing: %s' % sorted(expected - sessions))
        print('estimate_table: FAIL')
        return 1

    pins = sorted({(mode, pin) for mode, pin, _, _ in figures})
    failed = 0
    print('%-6s %-7s %-44s %10s %10s %10s %10s' % ('mode', 'kind', 'pin', 'plan SS', 'routed SS', 'plan FF', 'routed FF'))
    print('%-6s %-7s %-44s %10s %10s %10s %10s' % ('', '', '', 'setup ps', 'setup ps', 'hold ps', 'hold ps'))
    for mode, pin in pins:
        row = []
        kind = ''
        columns = (('plan', 'slow', 1), ('routed', 'slow', 1), ('plan', 'fast', 2), ('routed', 'fast', 2))
        for stage, corner, side in columns:
            if stage not in stages:
                row.append(None)
                continue
            entry = figures.get((mode, pin, stage, corner))
            if entry is None:
                print('estimate_table: no %s %s figure for %s in mode %s' % (stage, corner, pin, mode))
                failed += 1
                row.append(None)
                continue
            kind = entry[0]
            row.append(entry[side])
            untimed = pin in UNTIMED or (side == 2 and pin in SETUP_ONLY)
            if entry[side] is None and not untimed:
                print('estimate_table: %s %s in mode %s has no %s figure' % (stage, pin, mode, 'setup' if side == 1 else 'hold'))
                failed += 1
        text = ['-' if value is None else '%.1f' % value for value in row]
        note = ''
        setup = row[0] if plan_only else row[1]
        hold = row[2] if plan_only else row[3]
        if mode == 'func' and setup is not None and setup < SETUP_BAR_PS:
            note = '  below the setup bar'
            failed += 1
        if hold is not None and hold < 0:
            note += '  hold violated'
            failed += 1
        print('%-6s %-7s %-44s %10s %10s %10s %10s%s' % (mode, kind, pin, *text, note))
    print('estimate_table: %d pins, %d failures' % (len(pins), failed))
    print('estimate_table: %s' % ('PASS' if failed == 0 else 'FAIL'))
    return 0 if failed == 0 else 1


if __name__ == '__main__':
    sys.exit(main(sys.argv[1:]))
