"""Summary for run R29 of hold_probe.tcl's output: for each group of S1
registers, the median at FF of the hold slack, the capture clock plus the
library hold time (data arrival less slack less the 8 ps uncertainty), the
reference arrival at the port, the path delay without delay cells, and the
delay of the delay cells, in ps, with the three commonest chains of cells.
Not part of the flow."""
import re,collections,sys
rows=[l.rstrip('\n').split('\t') for l in open(sys.argv[1])]
E=1e12
g=collections.defaultdict(list)
for r in rows:
    if r[0]!='fast' or len(r)<7: continue
    slack=float(r[2])/E; cells=[c for c in r[3].split(',') if c]; hd=sum(float(c.split(':')[1])/E for c in cells)
    a0=float(r[5])/E; a1=float(r[6])/E
    grp=re.sub(r'\[\d+\]\$_DFF.*','',r[4]).replace('\\','')
    k=' '.join(sorted(c.split(':')[0].replace('_ASAP7_75t_R','').replace('_ASAP7_75t_L','L') for c in cells))
    g[grp].append((k,slack,a1-slack-8,a1-a0-hd,hd,a0))
print('group  paths  median slack, clock+hold, reference, path without cells, cells (ps); chains')
for grp,v in sorted(g.items()):
    ks=collections.Counter(x[0] for x in v)
    med=lambda i: sorted(x[i] for x in v)[len(v)//2]
    print(f"{grp:34s} {len(v):4d} slack {med(1):5.1f} clk+hold {med(2):6.1f} ref {med(5):6.1f} base {med(3):5.1f} hd {med(4):5.1f}", dict(ks.most_common(3)))
