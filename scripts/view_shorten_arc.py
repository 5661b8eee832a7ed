#!/usr/bin/env python3
"""Write a copy of a timing view with one output's clock-to-output arc made shorter.

The bad input of the view correlation's self-test: in the copy, every value of
the late arc (the rising_edge group without an sdf_cond) from the clock to
PIN is DELTA ps smaller, so the top times that pin's paths as faster than
they are. The copy says in its header that it was made so.

Usage: view_shorten_arc.py VIEW COPY PIN DELTA
"""
import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    source, target, pin, delta = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
    lines = open(source).read().split('\n')
    output = []
    state = 'outside'
    changed = 0
    group = []
    for line in lines:
        if state == 'outside' and re.match(rf'^\s*pin\("{re.escape(pin)}"\)', line):
            state = 'pin'
        elif state == 'pin' and re.match(r'^\s*timing\(\)', line):
            state = 'group'
            group = [line]
            continue
        elif state == 'group':
            group.append(line)
            if re.match(r'^      \}$', line):
                text = '\n'.join(group)
                if 'timing_type : rising_edge;' in text and 'sdf_cond' not in text:
                    def shorten(match):
                        return match.group(1) + re.sub(
                            r'-?\d+(?:\.\d+)?', lambda number: f'{float(number.group(0)) - delta:.2f}', match.group(2))
                    text, count = re.subn(r'((?:cell_rise|cell_fall)\(\w+\) \{\s*values\()([^;]*)', shorten, text)
                    changed += count
                    state = 'done'
                else:
                    state = 'pin'
                output.extend(text.split('\n'))
                continue
            continue
        output.append(line)
    if changed != 2:
        sys.exit(f'FAIL: found {changed} delay tables of the late arc of {pin}, not 2')
    output.insert(1, f'  /* Self-test copy made by scripts/view_shorten_arc.py: the late clock-to-output arc of {pin}'
                     f' is {delta:g} ps shorter than written. */')
    with open(target, 'w') as handle:
        handle.write('\n'.join(output))
    print(f'view_shorten_arc: {pin} late arc {delta:g} ps shorter in {target}')


if __name__ == '__main__':
    main()
