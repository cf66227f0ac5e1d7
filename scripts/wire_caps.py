#!/usr/bin/env python3
# ============================================================================
# wire_caps.py: estimated against extracted net capacitance
# ============================================================================

import sys

# ---------------------------------------------------------------- SPEF reading
UNITS = {'FF': 1.0, 'PF': 1000.0, 'OHM': 1.0, 'KOHM': 1000.0}


def read_spef(path):
    names = {}
    caps = {}
    resistances = {}
    cap_unit = None
    res_unit = None
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == '*C_UNIT':
                cap_unit = float(fields[1]) * UNITS[fields[2]]
            elif fields[0] == '*R_UNIT':
                res_unit = float(fields[1]) * UNITS[fields[2]]
            elif fields[0] == '*NAME_MAP':
                section = 'map'
            elif fields[0] == '*D_NET':
                net = names.get(fields[1], fields[1]).replace('\\', '')
                caps[net] = float(fields[2]) * cap_unit
                resistances[net] = 0.0
                section = None
            elif fields[0] == '*RES':
                section = 'res'
            elif fields[0].startswith('*') and not fields[0][1:].isdigit():
                section = None
            elif section == 'map' and len(fields) == 2:
                names[fields[0]] = fields[1]
            elif section == 'res' and len(fields) == 4:
                resistances[net] += float(fields[3]) * res_unit
    if cap_unit is None or res_unit is None or not caps:
        sys.exit(f'wire_caps: no units or nets read from {path}')
    return caps, resistances


# ---------------------------------------------------------------- comparison
# Nets are grouped by their estimated capacitance in fF. Nets under 0.5 fF
# are mostly pin-to-pin stubs and left out.
GROUPS = [(0.5, 2.0), (2.0, 5.0), (5.0, 10.0), (10.0, 20.0), (20.0, 1000.0)]

estimate_caps, estimate_res = read_spef(sys.argv[1])
extracted_caps, extracted_res = read_spef(sys.argv[2])
nets = [net for net in estimate_caps if net in extracted_caps and estimate_caps[net] >= 0.5]
if not nets:
    sys.exit('wire_caps: no net in both files')

print(f'{len(nets)} nets in both files of {len(estimate_caps)} estimated')
print(f'{"estimate (fF)":<16}{"nets":>8}{"extracted/estimate C":>24}{"R":>8}')
for low, high in GROUPS + [(0.5, 1000.0)]:
    group = [net for net in nets if low <= estimate_caps[net] < high]
    if not group:
        continue
    cap_ratio = sum(extracted_caps[net] for net in group) / sum(estimate_caps[net] for net in group)
    res_ratio = sum(extracted_res[net] for net in group) / sum(estimate_res[net] for net in group)
    label = 'all' if (low, high) == (0.5, 1000.0) else f'{low:g} to {high:g}'
    print(f'{label:<16}{len(group):>8}{cap_ratio:>24.3f}{res_ratio:>8.3f}')
