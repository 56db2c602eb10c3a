from collections import defaultdict

RESET_BITS = {"card0": 0, "card1": 1, "card2": 2, "card3": 3, "core": 4, "sched": 5, "egress": 6, "time": 7}
IN_RESET = 0x02                       # ACCESS_STATUS in_reset, also in the status byte
REFUSED = 0xFFFFFFFF
EDGE_NS = 0.05                        # two events on one clock edge, after the PLL model's rounding
CROSSING_CYCLES = 64                  # egress cycles from the release to its link sync, at most


def periods(osc_ppm):
    osc = 40.0 / (1.0 + osc_ppm * 1e-6)
    return {"osc": osc, "core": osc / 5, "sched": osc * 4 / 15, "time": osc / 4, "egress": osc / 6}


def same_edge(a, b):
    return abs(a - b) <= EDGE_NS


class Records:
    def __init__(self, probe):
        self.rows = defaultdict(list)
        for r in probe:
            self.rows[r[0]].append(r)

    def after(self, kind, t, match=lambda r: True, until=None):
        return [r for r in self.rows[kind] if float(r[1]) > t and (until is None or float(r[1]) <= until)
                and match(r)]

    def first(self, kind, t, match=lambda r: True, until=None):
        found = self.after(kind, t, match, until)
        return found[0] if found else None


def launch_time(transfer):
    """Rising SCLK edge that launches the request: 24 for a read, 64 for a write."""
    edge = 24 if transfer["command"] == 0x03 else 64
    return transfer["start"] + 20.0 + (edge - 1) * 40.0


def check_reset(records, item, transfers, clock, hold, errors):
    """Finds the stretcher and the domain release of one planned reset."""
    domain = item["domain"]
    written = transfers[item["write"]]["end"]
    bit = str(RESET_BITS[domain])
    rise = records.first("stretch", written, lambda r: r[2] == bit and r[3] == "1")
    fall = rise and records.first("stretch", float(rise[1]), lambda r: r[2] == bit and r[3] == "0")
    if not fall:
        errors.append(f"{domain} reset written at {written:.0f} ns: no stretcher pulse in the probe log")
        return None
    rise, fall = float(rise[1]), float(fall[1])
    if abs(fall - rise - hold * clock["osc"]) > EDGE_NS:
        errors.append(f"{domain} reset held {fall - rise:.3f} ns, RESET_HOLD gives {hold * clock['osc']:.3f}")
    if not (same_edge(rise, item["stretch"][0]) and same_edge(fall, item["stretch"][1])):
        errors.append(f"{domain} reset: stretcher {rise:.3f} to {fall:.3f} ns, placed for "
                      f"{item['stretch'][0]:.3f} to {item['stretch'][1]:.3f}")
    release = records.first("domain_reset", fall, lambda r: r[2] == domain and r[3] == "0")
    if not release:
        errors.append(f"{domain} reset never released after {fall:.0f} ns")
        return None
    release = float(release[1])
    if "release" in item and not same_edge(release, item["release"]):
        errors.append(f"{domain} released at {release:.3f} ns, placed for {item['release']:.3f}")
    return {"rise": rise, "fall": fall, "release": release}


def check_core(records, item, reset, transfers, clock, errors, summary):
    access = transfers[item["access"]]
    address = f"{access['address']:04x}"
    take = records.first("core_take", launch_time(access), lambda r: r[2] == address)
    if not take:
        errors.append(f"core {item['kind']}: read of {address} never taken by the core decoder")
        return
    ends = float(take[1])
    refused = take[4] == "1"
    cycles = round((ends - reset["release"]) / clock["core"])
    summary[f"core_{item['kind']}_cycle"] = cycles
    if item["kind"] == "first":
        if not same_edge(ends, reset["release"] + clock["core"]):
            errors.append(f"core first: read taken in the cycle ending {ends:.3f} ns, not the first cycle "
                          f"after the release at {reset['release']:.3f}")
        if refused or access["rdata"] != item.get("value", 0):
            errors.append(f"core first: read in the first cycle after the release returned "
                          f"{access['rdata']:08x}{' (refused)' if refused else ''}, the cleared counter "
                          f"is {item.get('value', 0)}")
    else:
        if not same_edge(ends, reset["release"]):
            errors.append(f"core early: read taken in the cycle ending {ends:.3f} ns, not the last cycle "
                          f"of the reset ending at {reset['release']:.3f}")
        if not refused or access["rdata"] != REFUSED:
            errors.append(f"core early: read in the last cycle of the reset returned {access['rdata']:08x}, "
                          "it must be refused")


def check_bridge(records, item, reset, transfers, clock, errors, summary):
    domain = item["domain"]
    access = transfers[item["access"]]
    address = f"{access['address']:04x}"
    up = records.first("bridge_up", reset["release"], lambda r: r[2] == domain and r[3] == "1")
    request = records.first("bridge_req", launch_time(access), lambda r: r[2] == domain and r[3] == address)
    if not up or not request:
        errors.append(f"{domain} {item['kind']}: no bridge link up or no bridge request after the release")
        return
    up, at, forwarded = float(up[1]), float(request[1]), request[4] == "1"
    if at <= reset["release"]:
        errors.append(f"{domain} {item['kind']}: the bridge decided at {at:.3f} ns, before the release")
    landed = records.first("far_req", at, lambda r: r[2] == domain and r[3] == address, until=at + 200.0)
    outcome = "forwarded" if forwarded else "refused"
    if item["kind"] == "first":
        if not same_edge(at, up + clock["core"]) or not forwarded:
            errors.append(f"{domain} first: the bridge decided at {at:.3f} ns ({outcome}), "
                          f"not in the first core cycle after its link came up at {up:.3f}")
        if not landed:
            errors.append(f"{domain} first: the read never reached the {domain} decoder")
        elif landed[4] != "0":
            errors.append(f"{domain} first: the {domain} decoder took the read in reset")
        else:
            far = float(landed[1])
            summary[f"{domain}_first_cycles"] = round((far - reset["release"]) / clock[domain])
            summary[f"{domain}_link_up_ns"] = round(up - reset["release"], 3)
        if access["rdata"] == REFUSED:
            errors.append(f"{domain} first: the read forwarded at once returned 0xFFFFFFFF")
        elif "value" in item and access["rdata"] != item["value"]:
            errors.append(f"{domain} first: read {access['rdata']:#x}, the value after reset is {item['value']:#x}")
    else:
        if not same_edge(at, up) or forwarded:
            errors.append(f"{domain} early: the bridge decided at {at:.3f} ns ({outcome}), "
                          f"not in the last core cycle before its link came up at {up:.3f}")
        if landed:
            errors.append(f"{domain} early: the refused read reached the {domain} decoder")
        if access["rdata"] != REFUSED:
            errors.append(f"{domain} early: read {access['rdata']:08x} while the bridge link was down")


def check_card(records, item, reset, clock, errors, summary):
    card = item["domain"][4]
    port = records.first("card_port", reset["release"] - 1.0, lambda r: r[2] == card and r[3] == "0")
    if not port:
        errors.append(f"card {card}: the receiver never released its lanes after {reset['release']:.0f} ns")
        return
    release = float(port[1])
    words = [r for r in records.rows["card_word"] if r[2] == card and release - 20.0 < float(r[1]) < release + 20.0]
    before = [r for r in words if r[3] == "1" and float(r[1]) < release]
    after = [r for r in words if r[3] == "0" and float(r[1]) > release]
    if not before or len(after) < 2:
        errors.append(f"card {card}: no lane words logged around the release at {release:.3f} ns")
        return
    last, first, second = before[-1], after[0], after[1]
    period = float(second[1]) - float(first[1])
    summary[f"card{card}_lanes_after_release"] = round((release - reset["release"]) / period)
    if not 0 < float(first[1]) - release < period:
        errors.append(f"card {card}: lane words logged at {first[1]} ns, not in the first cycle after the "
                      f"release at {release:.3f}")
    if int(last[4], 16) == 0 or int(first[4], 16) == 0:
        errors.append(f"card {card}: the link carried a zero word at the release, so taking it cannot be seen")
    if int(first[5], 16) != 0:
        errors.append(f"card {card}: the lanes took word {first[5]} on the release edge, in reset")
    if second[5] != first[4]:
        errors.append(f"card {card}: the lanes hold {second[5]} after the first edge after the release, "
                      f"the link carried {first[4]}")


def check_egress(records, reset, clock, errors, summary):
    release = reset["release"]
    period = clock["egress"]
    ports = {}
    for name in ("sync", "fifo"):
        down = records.first("egress_port", reset["rise"] - EDGE_NS, lambda r, n=name: r[2] == n and r[3] == "0",
                             until=release)
        up = records.first("egress_port", release, lambda r, n=name: r[2] == n and r[3] == "1",
                           until=release + CROSSING_CYCLES * period)
        if not down or not up:
            errors.append(f"egress: the {name} crossing did not go down with the egress reset and come up "
                          f"within {CROSSING_CYCLES} cycles of the release at {release:.0f} ns")
            return
        ports[name] = float(up[1])
    taken = [(r[0], float(r[1]), r[2], r[3]) for kind in ("egress_sync", "egress_word")
             for r in records.after(kind, reset["rise"], until=release + 20000.0)]
    for kind, t, held, control in taken:
        if held != "0" or control != "0":
            errors.append(f"egress: {kind} taken at {t:.3f} ns while the transmitter was in reset")
        port = ports["sync" if kind == "egress_sync" else "fifo"]
        if t <= port:
            errors.append(f"egress: {kind} taken at {t:.3f} ns, before its crossing came up at {port:.3f}")
    sent = records.first("sync", reset["rise"], until=release + CROSSING_CYCLES * period)
    seen = records.first("egress_sync", reset["rise"], until=release + CROSSING_CYCLES * period)
    if not sent or not seen:
        errors.append(f"egress: no link sync record within {CROSSING_CYCLES} cycles of the release")
        return
    sent, seen = float(sent[1]), float(seen[1])
    if sent <= ports["sync"]:
        errors.append(f"egress: link sync sent at {sent:.3f} ns, before the egress side came up at {ports['sync']:.3f}")
    # The record is set on the third egress edge after the toggle and logged at the fourth.
    if not 3 * period < seen - sent <= 4 * period + EDGE_NS:
        errors.append(f"egress: link sync sent at {sent:.3f} ns reached the transmitter at {seen:.3f}, "
                      "not on the third egress edge")
    summary["egress_sync_cycles"] = round((seen - period - release) / period)
    summary["egress_crossing_up_cycles"] = round((ports["sync"] - release) / period)


def check_refused_write(records, item, reset, transfers, errors, summary):
    access = transfers[item["access"]]
    status = transfers[item["status_read"]]
    address = f"{access['address']:04x}"
    launch = launch_time(access)
    if not reset["rise"] < launch < reset["release"]:
        errors.append(f"refused write: launched at {launch:.0f} ns, outside the core reset")
    take = records.first("core_take", launch, lambda r: r[2] == address and r[3] == "1")
    if not take or take[4] != "1" or take[5] != "1":
        errors.append("refused write: the core decoder did not refuse the table write during the core reset")
    written = records.after("table_write", launch, until=status["end"])
    if written:
        errors.append(f"refused write: the {written[0][2]} table copy took a write at {written[0][1]} ns")
    if status["start"] <= reset["release"]:
        errors.append("refused write: ACCESS_STATUS was read before the core reset ended")
    if not status["rdata"] & IN_RESET or not status["status"] & IN_RESET:
        errors.append(f"refused write: ACCESS_STATUS reads {status['rdata']:#x} with status byte "
                      f"{status['status']:#x} after the core reset, the in_reset flag is lost")
    summary["refused_write_flag"] = status["rdata"] & 0xF


def check(logs, transfers, errors, summary):
    checks = logs["stimulus"]["checks"]
    records = Records(logs["probe"])
    clock = periods(float(logs["stimulus"].get("osc_ppm", 0.0)))
    hold = checks.get("reset_hold", 16)
    done = 0
    for item in checks["first_access"]:
        reset = check_reset(records, item, transfers, clock, hold, errors)
        if reset is None:
            continue
        kind, domain = item["kind"], item["domain"]
        if kind in ("first", "early"):
            if domain == "core":
                check_core(records, item, reset, transfers, clock, errors, summary)
            else:
                check_bridge(records, item, reset, transfers, clock, errors, summary)
            status = transfers[item["status_read"]]
            flagged = bool(status["rdata"] & IN_RESET)
            if flagged != (kind == "early"):
                errors.append(f"{domain} {kind}: ACCESS_STATUS reads {status['rdata']:#x} after the access")
        elif kind == "refused_write":
            check_refused_write(records, item, reset, transfers, errors, summary)
        elif domain.startswith("card"):
            check_card(records, item, reset, clock, errors, summary)
        elif domain == "egress":
            check_egress(records, reset, clock, errors, summary)
        done += 1
    summary["first_access_checks"] = done
