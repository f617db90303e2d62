#!/usr/bin/env python3
"""Exhaustive search of one bank's grant in revision C0.

Every sequence of updates, fill writes, commits, evicting inits, proceeds and replays is
explored cycle by cycle, and the most cycles that each requester can lose its bank are
compared with the bounds of the interface specification, section Revision C0."""

import argparse
import itertools
import sys

CAP = 30
KINDS = ("proceed", "commit", "init")
NO_STEP = (False, False, False, 0, "proceed")

# Bounds in lost cycles: update, fill write, replay, proceed in S0 with no replay ahead
BOUNDS = {"update": 7, "fill": 6, "replay": 5, "proceed": 4}


def successors(state, update_limit, fill_limit, replays, stalls, broken):
    """Yield every state one cycle later. A step is (present, on this bank, aged, lost
    cycles, kind); the schedule holds the reserved slots of the next three cycles."""
    schedule, upd_here, upd_count, upd_lost, fill_here, fill_count, fill_lost, s0, replay, replayed, lent = state
    for second_update, stall, new_update, new_fill in itertools.product(
            (False, True), stalls, (False, True), (False, True)):
        reserved = schedule & 1
        s1, source = (replay, "replay") if replay[0] else (s0, "s0")
        step_here = s1[0] and s1[1]

        # Grant, as in rqc_tag
        upd_first = upd_here and upd_count == update_limit
        fill_first = fill_here and fill_count == fill_limit
        fill_aged = fill_here and fill_count != 0
        # The first replay that holds S1 ahead of an aged step in S0 of this bank takes that
        # step's turn; the step lends it once in a wait
        s0_waits_aged = source == "replay" and s0[0] and s0[1] and s0[2]
        step_first = step_here and (s1[2] or (s0_waits_aged and not lent))
        if broken:
            step_first = False
        bank_update = not reserved and upd_here and (upd_first or not (fill_first or step_first or fill_aged))
        bank_fill = (not reserved and fill_here and not upd_first
                     and (fill_first or (not step_first and (fill_aged or not upd_here))))
        bank_step = (not reserved and step_here and not upd_first and not fill_first
                     and (step_first or not (upd_here or second_update or fill_here)))
        assert bank_update + bank_fill + bank_step <= 1

        # A commit reserves slot t+3; an evicting init slot t+1, and waits while it is taken
        next_schedule = schedule >> 1
        taken = False
        if s1[0] and not s1[1]:
            taken = True
        elif bank_step and not stall:
            if s1[4] == "init":
                if not next_schedule & 1:
                    next_schedule |= 1
                    taken = True
            elif s1[4] == "commit":
                next_schedule |= 4
                taken = True
            else:
                taken = True

        if taken:
            s1_next = None
        elif step_here:
            s1_next = (True, True, not bank_step, min(s1[3] + (0 if bank_step else 1), CAP), s1[4])
        else:
            s1_next = s1
        s0_next, replay_next = (s0, s1_next) if source == "replay" else (s1_next, replay)
        # A step in S0 that a replay for its bank holds out of S1 loses the bank with it
        if source == "replay" and s0[0] and s0[1] and step_here and not bank_step and not s0[2]:
            s0_next = (True, True, True, s0[3], s0[4])
        lent_next = s0_next is not None and s0_next[0] and s0_next[2] and (lent or s0_waits_aged)

        upd_stays = upd_here and not bank_update
        fill_stays = fill_here and not bank_fill
        upd_now = upd_stays or new_update
        fill_now = fill_stays or new_fill
        upd_count_next = min(upd_count + 1, update_limit) if upd_stays else 0
        upd_lost_next = min(upd_lost + 1, CAP) if upd_stays else 0
        fill_count_next = min(fill_count + 1, fill_limit) if fill_stays else 0
        fill_lost_next = min(fill_lost + 1, CAP) if fill_stays else 0

        arrivals = [NO_STEP] + [(True, here, False, 0, kind) for here in (True, False) for kind in KINDS]
        s0_options = [s0_next] if s0_next is not None and s0_next[0] else arrivals
        if not (s0_next is not None and s0_next[0]):
            lent_next = False
        if replay_next is not None and replay_next[0]:
            replay_options = [(replay_next, replayed)]
        else:
            replay_options = [(NO_STEP, replayed)]
            if replayed < replays:
                replay_options += [(step, replayed + 1) for step in arrivals[1:]]
        for s0_option in s0_options:
            for replay_option, count in replay_options:
                yield (next_schedule, upd_now, upd_count_next, upd_lost_next, fill_now, fill_count_next,
                       fill_lost_next, s0_option, replay_option, count, lent_next)


def search(update_limit, fill_limit, replays, stalls, broken):
    start = (0, False, 0, 0, False, 0, 0, NO_STEP, NO_STEP, 0, False)
    seen = {start}
    frontier = [start]
    worst = dict.fromkeys(BOUNDS, 0)
    while frontier:
        following = []
        for state in frontier:
            for new in successors(state, update_limit, fill_limit, replays, stalls, broken):
                if new in seen:
                    continue
                seen.add(new)
                following.append(new)
                worst["update"] = max(worst["update"], new[3])
                worst["fill"] = max(worst["fill"], new[6])
                if new[8][0]:
                    worst["replay"] = max(worst["replay"], new[8][3])
                if new[7][0] and new[7][4] == "proceed" and new[9] == 0:
                    worst["proceed"] = max(worst["proceed"], new[7][3])
        frontier = following
    return len(seen), worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--update-limit", type=int, default=5)
    parser.add_argument("--fill-limit", type=int, default=3)
    parser.add_argument("--replays", type=int, default=2, help="replays in a run of the search (default 2)")
    parser.add_argument("--break", dest="broken", action="store_true",
                        help="give a step that lost its bank no priority, which must fail")
    args = parser.parse_args()

    failed = False
    for replays, stalls in ((0, (False,)), (args.replays, (False,)), (args.replays, (False, True))):
        states, worst = search(args.update_limit, args.fill_limit, replays, stalls, args.broken)
        print(f"grant: limits {args.update_limit} and {args.fill_limit}, up to {replays} replays, "
              f"{'with' if len(stalls) > 1 else 'without'} stalls: {states} states")
        for name, bound in BOUNDS.items():
            if name == "proceed" and (replays or len(stalls) > 1):
                continue
            if name == "replay" and len(stalls) > 1:
                continue
            verdict = "ok" if worst[name] <= bound else "EXCEEDS"
            failed |= worst[name] > bound
            print(f"    {name:8s} loses its bank in at most {worst[name]:2d} cycles (bound {bound}) {verdict}")
    print("grant: FAILED" if failed else "grant: every bound holds")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
