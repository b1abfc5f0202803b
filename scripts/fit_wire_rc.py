#!/usr/bin/env python3
"""Fit the flow's wire capacitance per layer to sign-off's extraction.

Usage: scripts/fit_wire_rc.py FINAL.def SIGNOFF.spef

Reads each routed signal net's length per layer from the DEF and its wire
capacitance from a SPEF that sign-off's parasitics check wrote for the same
layout, and prints the least-squares capacitance per layer in fF/um, with and
without the SPEF's C_UNIT (sign-off's corner factor). The figures in
flow/settings.tcl (wire_capacitance) come from this script.
"""
import re, sys, random
import numpy as np
deff, spef = sys.argv[1], sys.argv[2]
layers = ['Metal1','Metal2','Metal3','Metal4','Metal5','TopMetal1']
nets = {}
with open(deff) as f:
    innets = False; name = None
    for line in f:
        if line.startswith('NETS'): innets = True; continue
        if line.startswith('END NETS'): break
        if not innets: continue
        t = line.split()
        if not t: continue
        if t[0] == '-':
            name = t[1]; nets[name] = {'len': dict.fromkeys(layers, 0.0), 'vias': {}}; continue
        if name is None: continue
        if t[0] in ('+', 'NEW') and len(t) > 2 and t[1] in ('ROUTED', 'FIXED', 'COVER') or t[0] == 'NEW':
            i = 2 if t[0] == '+' else 1
            layer = t[i]
            toks = ' '.join(t[i+1:])
            pts = re.findall(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)', toks)
            if 'RECT' in toks: continue
            px = py = None; L = 0
            for x, y in pts:
                x = px if x == '*' else float(x); y = py if y == '*' else float(y)
                if px is not None: L += abs(x-px) + abs(y-py)
                px, py = x, y
            if layer in nets[name]['len']:
                nets[name]['len'][layer] += L/1000.0
            after = toks.split(')')[-1].split()
            for v in after:
                if v and v[0].isalpha() and v not in ('RECT', 'MASK', 'VIRTUAL'):
                    nets[name]['vias'][v] = nets[name]['vias'].get(v, 0) + 1
namemap = {}; cap = {}; res = {}
cunit = 1.0
with open(spef) as f:
    state = None; cur = None
    for line in f:
        if line.startswith('*C_UNIT'): cunit = float(line.split()[1])
        elif line.startswith('*NAME_MAP'): state = 'map'; continue
        elif line.startswith('*D_NET'):
            t = line.split(); cur = namemap.get(t[1], t[1]); cap[cur] = float(t[2])*cunit; res[cur] = 0.0; state = 'net'; continue
        elif line.startswith('*RES'): state = 'res'; continue
        elif line.startswith('*CAP') or line.startswith('*CONN'): state = 'net2'; continue
        elif line.startswith('*END'): state = None; continue
        if state == 'map':
            t = line.split()
            if len(t) == 2 and t[0].startswith('*'): namemap[t[0]] = t[1].replace('\\', '')
            elif line.startswith('*PORTS') or line.startswith('*D_NET'): state = None
        elif state == 'res':
            t = line.split()
            if len(t) == 4: res[cur] += float(t[3])
def clean(n): return n.replace('\\', '')
rows = []; yc = []; yr = []
for n, d in nets.items():
    k = clean(n)
    if k not in cap: continue
    tot = sum(d['len'].values())
    if tot < 20: continue
    rows.append([d['len'][l] for l in layers[:5]]); yc.append(cap[k]*1000); yr.append(res[k])
A = np.array(rows); yc = np.array(yc); yr = np.array(yr)
print('nets', len(rows), 'cunit', cunit)
c, *_ = np.linalg.lstsq(A, yc, rcond=None)
print('C fF/um (with C_UNIT):', dict(zip(layers[:5], np.round(c, 4))))
print('C fF/um nominal:', dict(zip(layers[:5], np.round(c/cunit, 4))))
pred = A@c; print('C fit rel err median', np.median(np.abs(pred-yc)/yc))
r, *_ = np.linalg.lstsq(A, yr, rcond=None)
print('R ohm/um:', dict(zip(layers[:5], np.round(r, 4))))
# setRC predictions
setc = np.array([1e-4, 0.169121, 0.182832, 0.166454, 0.0857431])
print('setRC/extracted cap ratio median', np.median((A@setc)/yc))
print('total length by layer um', dict(zip(layers[:5], np.round(A.sum(0)))))
print('mean C fF/um all (with unit)', yc.sum()/A.sum(), 'nominal', yc.sum()/A.sum()/cunit)
print('mean R ohm/um', yr.sum()/A.sum())
