#!/usr/bin/env python3
import math
import random
import sys

W = 1919


def clamp(v, lo, hi):
    return max(lo, min(hi, v))


def wrap(v, n):
    m = 1 << n
    v &= m - 1
    return v - m if v >= (m >> 1) else v


WIDTH = {"x": 30, "y": 27, "s": 25}
LIMIT = {"x": (-64, 64), "y": (0, 16), "s": (0, 4)}


def plane_coefs(G, T, A, B, C, wref):
    H = C - (wref << 8)
    a = (G * A + (1 << 18)) >> 19
    b = (G * B + (1 << 18)) >> 19
    c = (T << 13) + (1 << 12) + ((G * H + (1 << 18)) >> 19)
    return a, b, c


def plane_val(coefs, kind, x, y):
    a, b, c = coefs
    P = wrap(a * x + b * y + c, WIDTH[kind])
    lo, hi = LIMIT[kind]
    return clamp(P >> 13, lo, hi)


def shipping_delta(A, B, DX, DY, bias):
    SH = A * DX + B * DY
    return clamp(-(bias << 8) - max(0, SH), -(1 << 31), (1 << 31) - 1)


def shadow_rule(A, B, C, wref, Gx, Gy, DX, DY, bias, ylast=1079, fault=()):
    px = plane_coefs(Gx, DX, A, B, C, wref)
    py = plane_coefs(Gy, DY, A, B, C, wref)
    corners = [(0, 0), (W, 0), (0, ylast), (W, ylast)]
    Px = [px[2] + x * px[0] + y * px[1] for (x, y) in corners]
    Py = [py[2] + x * py[0] + y * py[1] for (x, y) in corners]
    dxk = [clamp(p >> 13, -64, 64) for p in Px]
    dyk = [clamp(p >> 13, 0, 16) for p in Py]

    # parallel candidate
    dxe, dxo = (max(dxk), min(dxk)) if A >= 0 else (min(dxk), max(dxk))
    dye, dyo = (max(dyk), min(dyk)) if B >= 0 else (min(dyk), max(dyk))
    Mc = A * dxe + B * dye
    if "mc-no-dy" in fault:
        Mc = A * dxe
    Vmin = A * dxo + B * dyo
    delta_p = -(bias << 8) - max(0, Mc)
    if "mc-unclamped" in fault:
        delta_p = -(bias << 8) - max(0, A * DX + B * DY)

    # candidate through the unclamped casting points
    Ua = (A * px[0] + B * py[0] + (1 << 12)) >> 13
    Ub = (A * px[1] + B * py[1] + (1 << 12)) >> 13
    Uc = (A * (px[2] - (1 << 12)) + B * (py[2] - (1 << 12)) + (1 << 12)) >> 13
    if "uc-no-offset" in fault:
        Uc = (A * px[2] + B * py[2] + (1 << 12)) >> 13
    Uk = [Uc + x * Ua + y * Ub for (x, y) in corners]
    Umin, Umax = min(Uk), max(Uk)
    zx = [p - (1 << 12) for p in Px]
    zy = [p - (1 << 12) for p in Py]
    Ex = max(A * (clamp(z, -64 << 13, 64 << 13) - z) for z in zx)
    Ey = max(B * (clamp(z, 0, 16 << 13) - z) for z in zy)
    X13 = Ex + Ey
    if "no-allowance" not in fault:
        if Gx != 0:
            X13 += abs(A) << 12
        if Gy != 0:
            X13 += (abs(B) << 12) + 64 * abs(B * py[0])
        if Gx != 0 or Gy != 0:
            X13 += 1500 << 13
    if "no-excess" in fault:
        X13 -= Ex + Ey
    X = (X13 + (1 << 13) - 1) >> 13
    Kt = -(bias << 8) + min(Umin, -X)
    if "no-sh" in fault:
        Kt = -(bias << 8) + min(Umin - A * DX - B * DY, -X)
    Dmin = -Umax + Kt
    As_t, Bs_t = A - Ua, B - Ub
    kept = (-(1 << 23) <= As_t < (1 << 23)) and (-(1 << 23) <= Bs_t < (1 << 23)) and Dmin >= -(1 << 31)
    Et = max(-Umin, X)
    Ep = max(0, Mc) - max(0, Vmin)
    tilted = kept and Et < Ep
    if "ties-tilted" in fault:
        tilted = kept and Et <= Ep
    if "always-tilted" in fault:
        tilted = kept
    if "always-parallel" in fault:
        tilted = False
    if tilted:
        As, Bs, DELTA = As_t, Bs_t, -Uc + Kt
    else:
        As, Bs, DELTA = A, B, delta_p
    return dict(px=px, py=py, dxk=dxk, dyk=dyk, Mc=Mc, Vmin=Vmin, Ua=Ua, Ub=Ub, Uc=Uc, Umin=Umin, Umax=Umax,
                Ex=Ex, Ey=Ey, X=X, Kt=Kt, kept=kept, Et=Et, Ep=Ep, tilted=tilted, As=As, Bs=Bs, DELTA=DELTA)


def hdr(t):
    print("\n" + "=" * 8, t)


def reduction(n, fault=(), seed=1):
    rnd = random.Random(seed)
    bad = 0
    for i in range(n):
        A = rnd.randint(-(1 << 23), (1 << 23) - 1)
        B = rnd.randint(-(1 << 23), (1 << 23) - 1)
        C = rnd.randint(-(1 << 31), (1 << 31) - 1)
        wref = rnd.randint(-(1 << 23), (1 << 23) - 1)
        DX, DY, S = rnd.randint(-64, 64), rnd.randint(0, 16), rnd.randint(0, 4)
        bias = rnd.randint(0, 65535)
        ylast = 1079 if i % 4 else 21
        r = shadow_rule(A, B, C, wref, 0, 0, DX, DY, bias, ylast, fault=fault)
        ok = r["As"] == A and r["Bs"] == B and r["DELTA"] == shipping_delta(A, B, DX, DY, bias)
        for kind, G, T in (("x", 0, DX), ("y", 0, DY), ("s", 0, S)):
            co = plane_coefs(G, T, A, B, C, wref)
            for (x, y) in ((0, 0), (W, ylast), (777, min(333, ylast))):
                ok &= plane_val(co, kind, x, y) == T
        bad += not ok
    return bad


def guarantee(A, B, C, wref, Gx, Gy, DX, DY, bias, ylast=1079, step=16, fault=()):
    # largest shadow minus layer at the pixel and at its box centre, over a grid with the edges
    r = shadow_rule(A, B, C, wref, Gx, Gy, DX, DY, bias, ylast, fault=fault)
    xs = sorted(set(list(range(0, 1920, step)) + [1, W - 1, W]))
    ys = sorted(set(list(range(0, ylast + 1, step)) + [1, ylast - 1, ylast]))
    worst_pix = worst_src = -10 ** 30
    for y in ys:
        for x in xs:
            ws = r["As"] * x + r["Bs"] * y + C + r["DELTA"]
            wl = A * x + B * y + C
            worst_pix = max(worst_pix, ws - wl)
            dx = plane_val(r["px"], "x", x, y)
            v = x - dx
            if not 0 <= v <= W:
                continue
            dy = plane_val(r["py"], "y", v, y)
            src = A * v + B * (y - dy) + C
            worst_src = max(worst_src, ws - src)
    return r, worst_pix, worst_src


def random_layer(rnd, ylast=1079):
    # the layer's own plane stays inside 32 bits over the picture
    while True:
        A = rnd.choice([rnd.randint(-(1 << 15), 1 << 15), rnd.randint(-(1 << 19), 1 << 19), rnd.randint(-3000, 3000)])
        B = rnd.choice([rnd.randint(-(1 << 15), 1 << 15), rnd.randint(-(1 << 19), 1 << 19), 0])
        C = rnd.randint(-(1 << 29), 1 << 29)
        vals = [A * x + B * y + C for x in (0, W) for y in (0, ylast)]
        if min(vals) >= -(1 << 31) and max(vals) < (1 << 31):
            break
    wref = ((A * rnd.randint(0, W) + B * rnd.randint(0, ylast) + C) >> 8) + rnd.randint(-3000, 3000)
    Gx = rnd.choice([0, rnd.randint(-32768, 32767), 32767, -32768])
    Gy = rnd.choice([0, rnd.randint(-4096, 4095), 4095, -4096])
    DX, DY = rnd.randint(-64, 64), rnd.randint(0, 16)
    bias = rnd.choice([0, 16, 256, rnd.randint(0, 4000)])
    return A, B, C, wref, Gx, Gy, DX, DY, bias


def guarantee_sweep(n, fault=(), seed=7):
    rnd = random.Random(seed)
    fails = 0
    tilted = 0
    worst_margin = None
    for i in range(n):
        ylast = 1079 if i % 5 else 21
        A, B, C, wref, Gx, Gy, DX, DY, bias = random_layer(rnd, ylast)
        r, wp, wsrc = guarantee(A, B, C, wref, Gx, Gy, DX, DY, bias, ylast, step=24, fault=fault)
        tilted += r["tilted"]
        lim = -(bias << 8)
        m = max(wp, wsrc) - lim
        worst_margin = m if worst_margin is None else max(worst_margin, m)
        if wp > lim or wsrc > lim:
            fails += 1
    return fails, tilted, worst_margin


def card_scene(Gx, Gy, x_end, wbg=99000, bias=256, fault=()):
    A, B = -8192, 0
    C = 161408 << 8
    card = lambda x, y: 100 <= x <= x_end and 200 <= y <= 800
    r = shadow_rule(A, B, C, wbg, Gx, Gy, 0, 0, bias, fault=fault)
    shown = hidden = 0
    for y in range(200, 830):
        for x in range(100, 1920):
            if card(x, y):
                continue
            dx = plane_val(r["px"], "x", x, y)
            u = x - dx
            if not 0 <= u <= W:
                continue
            dy = plane_val(r["py"], "y", u, y)
            if not card(u, y - dy):
                continue
            ws = (r["As"] * x + r["Bs"] * y + C + r["DELTA"]) >> 8
            if ws > wbg:
                shown += 1
            else:
                hidden += 1
    return r, shown, hidden


def card2(A, x0, x1, Gx, Gy, gap, bias=256, fault=()):
    wbg = 200000
    C = ((wbg + gap) << 8) - A * x1
    card = lambda x, y: x0 <= x <= x1 and 300 <= y <= 700
    r = shadow_rule(A, 0, C, wbg, Gx, Gy, 0, 0, bias, fault=fault)
    shown = hidden = 0
    for y in range(300, 720):
        for x in range(x0, min(1920, x1 + 80)):
            if card(x, y):
                continue
            dx = plane_val(r["px"], "x", x, y)
            u = x - dx
            if not 0 <= u <= W:
                continue
            dy = plane_val(r["py"], "y", u, y)
            if not card(u, y - dy):
                continue
            ws = (r["As"] * x + C + r["DELTA"]) >> 8
            if ws > wbg:
                shown += 1
            else:
                hidden += 1
    return r, shown, hidden


def uphill_card(Gx, DX, behind, bias=256, fault=()):
    # card rising to the right, its shadow just right of its near edge on a background behind it
    A, B = 8192, 0
    x0, x1 = 300, 1100
    wnear = 150000
    C = (wnear << 8) - A * x1
    wbg = wnear - behind
    card = lambda x, y: x0 <= x <= x1 and 200 <= y <= 800
    r = shadow_rule(A, B, C, wnear, Gx, 0, DX, 0, bias, fault=fault)
    shown = hidden = 0
    for y in range(200, 801):
        for x in range(x1 + 1, 1920):
            dx = plane_val(r["px"], "x", x, y)
            u = x - dx
            if not card(u, y):
                continue
            ws = (r["As"] * x + r["Bs"] * y + C + r["DELTA"]) >> 8
            if ws > wbg:
                shown += 1
            else:
                hidden += 1
    return r, shown, hidden


def main():
    quick = "--quick" in sys.argv
    n_red = 20000 if quick else 200000
    n_guar = 60 if quick else 600

    failed = []

    hdr("1. reduction with every gain zero (or the mode clear), both rasters")
    bad = reduction(n_red)
    print(f"   random register sets that differ from the shipping image: {bad} of {n_red}")
    if bad:
        failed.append("reduction")
    for (A, B, DX, DY) in [(-(1 << 23), (1 << 23) - 1, -64, 16), ((1 << 23) - 1, (1 << 23) - 1, 64, 16)]:
        r = shadow_rule(A, B, 0, 0, 0, 0, DX, DY, 65535)
        print(f"   extreme A={A} B={B} dx={DX} dy={DY} bias=65535: DELTA={r['DELTA']} shipping="
              f"{shipping_delta(A, B, DX, DY, 65535)} As=A {r['As'] == A} Bs=B {r['Bs'] == B}")
        if r["DELTA"] != shipping_delta(A, B, DX, DY, 65535) or r["As"] != A or r["Bs"] != B:
            failed.append("reduction at the extremes")
    for fault in (("mc-no-dy",), ("ties-tilted", "uc-no-offset")):
        bad = reduction(n_red // 10, fault=fault)
        print(f"   planted fault {'+'.join(fault)}: {bad} of {n_red // 10} differ")
        if not bad:
            failed.append("planted fault " + "+".join(fault) + " not seen")

    hdr("2. guarantee: shadow at least bias behind its layer at the pixel and at its box centre")
    fails, tilted, worst = guarantee_sweep(n_guar)
    print(f"   random layers and lights: {fails} of {n_guar} break it, tilted plane chosen in {tilted}, "
          f"largest (shadow - layer) + (bias << 8) {worst} W32 (must be <= 0)")
    if fails:
        failed.append("guarantee")
    for fault in (("no-allowance",), ("no-excess", "always-tilted")):
        f2, t2, w2 = guarantee_sweep(n_guar // 3, fault=fault)
        print(f"   planted fault {'+'.join(fault)}: {f2} of {n_guar // 3} break it, largest excess {w2} W32")
        if not f2:
            failed.append("planted fault " + "+".join(fault) + " not seen")
    r, wp, ws = guarantee(8192, 16384, 1000000 << 8, 1069056, 0, 4095, 40, 0, 256, step=7,
                          fault=("no-excess", "always-tilted"))
    print(f"   planted fault no-excess+always-tilted on the first layer of section 4: at the box centre {ws / 256:+.0f} w")

    hdr("3. shadows near their casting point")
    for (Gx, Gy, wbg) in [(32767, 4095, 99000), (8602, 1100, 99000), (8602, 1100, 100208), (2048, 256, 100208)]:
        r, shown, hidden = card_scene(Gx, Gy, 1900, wbg=wbg)
        print(f"   card A=-8192, Gx={Gx} Gy={Gy}, background {wbg}: "
              f"{'tilted' if r['tilted'] else 'parallel'} candidate, DELTA {r['DELTA']} ({r['DELTA'] / 256:.0f} w), "
              f"shown {shown}, hidden {hidden}")
    r, shown, hidden = card2(-65536, 800, 1056, 16384, 2048, 300)
    print(f"   small steep card A=-65536, far end 300 w above the background: "
          f"{'tilted' if r['tilted'] else 'parallel'} candidate, DELTA {r['DELTA']} ({r['DELTA'] / 256:.0f} w), "
          f"shown {shown}, hidden {hidden}; push-back bound 64|A| = {64 * 65536 // 256} w")
    for (Gx, DX, behind) in ((-16384, 5, 700), (-16384, 5, 1000), (-32768, 5, 1000), (-32768, 5, 1500)):
        r, shown, hidden = uphill_card(Gx, DX, behind)
        rp, shown_p, hidden_p = uphill_card(Gx, DX, behind, fault=("always-parallel",))
        print(f"   card rising to the right A=8192, Gx={Gx} DX={DX}, background {behind} w behind its near edge: "
              f"{'tilted' if r['tilted'] else 'parallel'} candidate (Et {r['Et']}, Ep {r['Ep']}), "
              f"shown {shown}, hidden {hidden}; the parallel plane alone shows {shown_p}, hides {hidden_p}")
    for (Gx, Gy) in ((32767, 4095),):
        r, shown, hidden = card_scene(Gx, Gy, 1900, fault=("always-tilted",))
        print(f"   card A=-8192, Gx={Gx}: the tilted plane alone shows {shown}, hides {hidden}")

    hdr("4. offsets that clamp, and the fallback")
    for args in [(8192, 16384, 1000000 << 8, 1069056, 0, 4095, 40, 0, 256),
                 (8192, 8192, 1000000 << 8, 1034528, 0, 4095, 40, 0, 256),
                 (8192, 4096, 100000 << 8, 130000, 32767, 4095, 0, 8, 256),
                 (8192, 4096, 100000 << 8, 130000, -32768, -4096, 0, 8, 256),
                 (1 << 21, 0, -(1 << 31) + (1 << 24), 0, 32767, 0, 0, 0, 256)]:
        r, wp, ws = guarantee(*args, step=7)
        print(f"   A={args[0]} B={args[1]} Gx={args[4]} Gy={args[5]} DX={args[6]} DY={args[7]}: "
              f"{'tilted' if r['tilted'] else 'parallel'} candidate (kept {r['kept']}), "
              f"largest shadow - layer at the pixel {wp / 256:+.0f} w, at the box centre {ws / 256:+.0f} w")
        if max(wp, ws) > -(args[8] << 8):
            failed.append("guarantee in section 4")

    hdr("5. setup sequence of the depth image")
    coef = 3 * 30 + 3 * 27 + 3 * 25
    layer = 2 + 1 + coef + (4 * 12 + 8) + (2 * 12 + 1) + (41 + 41 + 59) + (2 * 12 + 4) + (31 + 28 + 19 + 2) + 2 + 5 * 10
    latency = 1 + 4 * layer + 28 * 119
    print(f"   coefficients {coef}, layer step {layer}, LATENCY 1 + 4 x {layer} + 28 x 119 = {latency}")
    for fmt, vf, sl, ht in (("1080p50", 42, 14, 2640), ("1080p59.94", 42, 14, 2200),
                            ("short 50", 16, 6, 2640), ("short 59.94", 16, 6, 2200)):
        avail = (vf - 1 - sl) * ht // 2
        print(f"   {fmt}: {avail} cycles to core line V_FIRST - 1, margin {avail - latency}")
    for fmt, ht in (("1080p50", 2640), ("1080p59.94", 2200)):
        print(f"   {fmt}: lead pairs -32 to 991 leave {ht // 2 - 1024} of {ht // 2} cycles of the lead line")

    hdr("6. LUT count of one BSG, prototypes and estimates")
    items = {"planes and clamps (prototype)": 323, "plane control (estimate)": 10,
             "column windows of a pair (prototype)": 218, "shipping window and rotator removed": -409,
             "decodes shared today": 15, "scale RAMs (10 x DPR16X4)": 60, "scale write (estimate)": 3}
    total = sum(items.values())
    est = 13
    added_meas = 323 + 218 + 60
    print(f"   chosen mix: {total}; allowance {17168 // 40}; margin {17168 // 40 - total}")
    print(f"   range: estimate +-25% ({est * 0.25:.0f}) and measured additions +-10% ({added_meas * 0.1:.0f}): "
          f"{total - est * 0.25 - added_meas * 0.1:.0f} to {total + est * 0.25 + added_meas * 0.1:.0f}")
    print(f"   with the products in the BSG (engine prototype 228): {total + 228}, "
          f"{total + 228 - 17168 // 40} over the allowance")

    print("\nresult:", "FAIL " + ", ".join(failed) if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
