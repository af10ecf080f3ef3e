# ============================================================================
# estimate_table.py : ECO 3's planned and routed slack side by side
# ============================================================================

"""Reads the estimate logs of make eco3-estimate and prints, for each pin
and mode, the plan's estimate and the routed figure of setup at SS and of
hold at FF. Fails when a log or a figure is missing, when a routed setup
slack at SS is below the 50 ps bar or a routed hold slack at FF is
negative."""

import re
import sys

SETUP_BAR_PS = 50.0
LINE = re.compile(r'^estimate: (plan|routed) (func|shift) (slow|fast) (input|driver)\s+(\S+)\s+setup\s+(\S+) hold\s+(\S+)$')


def number(text):
    return None if text == '-' else float(text)


def main(paths):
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
    expected = {(stage, mode, corner) for stage in ('plan', 'routed') for mode in ('func', 'shift')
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
        for stage, corner, side in (('plan', 'slow', 1), ('routed', 'slow', 1), ('plan', 'fast', 2), ('routed', 'fast', 2)):
            entry = figures.get((mode, pin, stage, corner))
            if entry is None:
                print('estimate_table: no %s %s figure for %s in mode %s' % (stage, corner, pin, mode))
                failed += 1
                row.append(None)
                continue
            kind = entry[0]
            row.append(entry[side])
        text = ['-' if value is None else '%.1f' % value for value in row]
        note = ''
        if mode == 'func' and row[1] is not None and row[1] < SETUP_BAR_PS:
            note = '  below the setup bar'
            failed += 1
        if row[3] is not None and row[3] < 0:
            note += '  hold violated'
            failed += 1
        print('%-6s %-7s %-44s %10s %10s %10s %10s%s' % (mode, kind, pin, *text, note))
    print('estimate_table: %d pins, %d failures' % (len(pins), failed))
    print('estimate_table: %s' % ('PASS' if failed == 0 else 'FAIL'))
    return 0 if failed == 0 else 1


if __name__ == '__main__':
    sys.exit(main(sys.argv[1:]))
