#!/usr/bin/env python3
"""Per port group: worst setup slack at SS, the time used inside against the first budget (750 ps
outside, 32 ps setup uncertainty), and worst hold slack at FF. usage: port_groups.py LEVEL SS.tsv FF.tsv"""
import re
import sys

PERIOD, SETUP_UNCERTAINTY, FIRST_BUDGET = 1071.8, 32.0, 750.0
GROUPS = {
    'daf_lane': [
        ('cand_*', r'cand_'),
        ('ins_overflow_*', r'ins_overflow_'),
        ('qry_*, ins_valid, ins_id, ins_record', r'(qry_|ins_valid|ins_id|ins_record)'),
        ('cfg_*, ctl_clear, core_rst_n', r'(cfg_|ctl_clear|core_rst_n)'),
    ],
    'daf_assoc': [
        ('cand0_* to cand3_*', r'cand\d_'),
        ('stg_*, lng_ready inputs', r'(stg_read_ready|stg_data|stg_fused_ready|lng_ready)'),
        ('rbd_ready, ctl_clear, core_rst_n', r'(rbd_ready|ctl_clear|core_rst_n)'),
        ('stg_*, lng_* outputs', r'(stg_read_valid|stg_read_sid|stg_fused_valid|stg_fused_sid|stg_fused_record|lng_valid|lng_record)'),
        ('rbd_*, ctl_*, sts_* outputs', r'(rbd_credit|rbd_valid|rbd_sid|ctl_ready|ctl_scan_credit|sts_)'),
    ],
}


def read(path, column):
    found = {}
    for line in open(path):
        fields = line.rstrip('\n').split('\t')
        if len(fields) != 4:
            sys.exit(f'PORT SLACK FAIL: cannot read {path}: {line!r}')
        found[fields[0]] = (fields[1], fields[column])
    return found


def main():
    level, setup_file, hold_file = sys.argv[1:4]
    setup, hold = read(setup_file, 2), read(hold_file, 3)
    print(f"{'ports':40s} {'dir':6s} {'setup SS':>9s} {'inside':>8s} {'hold FF':>8s}")
    for label, pattern in GROUPS[level]:
        names = [n for n in setup if re.match(pattern, n)]
        setups = [float(setup[n][1]) for n in names if setup[n][1] != 'NA']
        holds = [float(hold[n][1]) for n in names if n in hold and hold[n][1] != 'NA']
        if not setups or not holds:
            sys.exit(f'PORT SLACK FAIL: no timed ports in group {label}')
        direction = setup[names[0]][0]
        worst = min(setups)
        inside = PERIOD - SETUP_UNCERTAINTY - FIRST_BUDGET - worst
        print(f'{label:40s} {direction:6s} {worst:9.1f} {inside:8.1f} {min(holds):8.1f}')


if __name__ == '__main__':
    main()
