#!/usr/bin/env python3
"""Exhaustive search of the store's victim scheduling at one displacement a cycle.

We step the port B scheduler of fce_store and the victim buffer of fce_hot_array one clk cycle
at a time, with the C4 outcome of every cycle left open: no displacement, or a displacement
after an opening, a victim promotion or a store promotion of any valid slot, and the two
promotions also without a displacement. The store has a few sets of two ways, the report queue
always has a credit (one partition with rpt_ready high), and the flush is left out. The search
visits every reachable state and fails on a drop or on more victims held at the end of a cycle
than --held allows (two).
"""

import argparse
import sys
from collections import deque

IDLE, WRITE, EVICT = 0, 1, 2
SLOTS = 4


def start_state(sets):
    idle = (IDLE, 0, 0)
    return (tuple([0] * (2 * sets)), (idle, idle), 0, tuple([(0, 0, 0)] * SLOTS), ())


def outcomes(state, sets):
    valid, _, _, victims, _ = state
    choices = [("none",)]
    for target in range(sets):
        choices.append(("open", target))
        for slot in range(SLOTS):
            if victims[slot][0]:
                choices.append(("victim", slot, target))
        for store_set in range(sets):
            for way in range(2):
                if valid[2 * store_set + way]:
                    choices.append(("store", store_set, way, target))
    for slot in range(SLOTS):
        if victims[slot][0]:
            choices.append(("victim", slot, None))
    for store_set in range(sets):
        for way in range(2):
            if valid[2 * store_set + way]:
                choices.append(("store", store_set, way, None))
    return choices


def step(state, outcome, same_set_refused, second_way1_refused):
    """One cycle. Returns the next state, or None for a drop."""
    valid, ops, evict_way, victims, age = state
    valid = list(valid)
    take = outcome[0] == "victim"
    take_slot = outcome[1] if take else -1
    promote = outcome[0] == "store"
    promote_set, promote_way = (outcome[1], outcome[2]) if promote else (-1, -1)
    target = outcome[-1] if outcome[0] != "none" else None
    displace = target is not None

    # Displaced record's slot
    leave = [False] * SLOTS
    for way in range(2):
        if ops[way][0] == WRITE:
            leave[ops[way][2]] = True
    incoming = -1
    if displace:
        for slot in range(SLOTS):
            if not victims[slot][0] or leave[slot] or slot == take_slot:
                incoming = slot
                break
        if incoming < 0:
            return None

    # Oldest waiting victim
    head = -1
    for slot in age:
        if victims[slot][0] and not victims[slot][1]:
            head = slot
            break

    # Port B commands of the next cycle
    port_free = [ops[way][0] != EVICT for way in range(2)]
    next_ops = [[IDLE, ops[way][1], ops[way][2]] for way in range(2)]
    for way in range(2):
        if ops[way][0] == EVICT and not (take and take_slot == ops[way][2]):
            next_ops[way][0] = WRITE
    candidates = [(head >= 0, head, victims[head][2] if head >= 0 else 0), (displace, incoming, target if displace else 0)]
    blocked = [False, False]
    started = [False, False]
    evicting = False
    evict_choice = evict_way
    for index, (present, slot, set_index) in enumerate(candidates):
        occupied = [valid[2 * set_index + way] or (ops[way][0] != IDLE and ops[way][1] == set_index)
                    for way in range(2)]
        same_set = index == 1 and started[0] and candidates[0][2] == set_index
        if same_set and not same_set_refused:
            occupied = [occupied[way] or blocked[way] for way in range(2)]
        usable = [port_free[way] and not blocked[way] for way in range(2)]
        allowed = present and not (index == 0 and take and take_slot == slot)
        if same_set and same_set_refused:
            allowed = False
        choice = evict_way if usable[evict_way] else 1 - evict_way
        if not allowed:
            continue
        if not occupied[0] and usable[0]:
            way, kind = 0, WRITE
        elif not occupied[1] and usable[1]:
            if index == 1 and second_way1_refused and blocked[0]:
                continue
            way, kind = 1, WRITE
        elif occupied[0] and occupied[1] and usable[choice] and not evicting:
            way, kind = choice, EVICT
            evicting = True
            evict_choice = choice
        else:
            continue
        started[index] = True
        blocked[way] = True
        next_ops[way] = [kind, set_index, slot]

    # This cycle's commands and the promotion
    for way in range(2):
        kind, set_index, slot = ops[way]
        if kind == WRITE and not (take and take_slot == slot):
            valid[2 * set_index + way] = 1
        elif kind == EVICT:
            valid[2 * set_index + way] = 0
    if promote:
        valid[2 * promote_set + promote_way] = 0

    # Victim buffer at the end of the cycle
    next_victims = []
    for slot in range(SLOTS):
        present, busy, set_index = victims[slot]
        if displace and slot == incoming:
            next_victims.append((1, int(started[1]), target))
        elif present and not leave[slot] and slot != take_slot:
            next_victims.append((1, int(busy or (started[0] and slot == head)), set_index))
        else:
            next_victims.append((0, 0, 0))
    next_age = [slot for slot in age if next_victims[slot][0] and slot != incoming]
    if displace:
        next_age.append(incoming)
    next_evict_way = 1 - evict_choice if evicting else evict_way
    return (tuple(valid), tuple(tuple(command) for command in next_ops), next_evict_way,
            tuple(next_victims), tuple(next_age))


def trace(parents, state, outcome):
    path = [outcome]
    while parents[state] is not None:
        state, outcome = parents[state]
        path.append(outcome)
    return list(reversed(path))


def search(sets, same_set_refused, second_way1_refused, held_max):
    first = start_state(sets)
    parents = {first: None}
    queue = deque([first])
    held = 0
    while queue:
        state = queue.popleft()
        for outcome in outcomes(state, sets):
            following = step(state, outcome, same_set_refused, second_way1_refused)
            if following is None:
                return len(parents), held, "drop", trace(parents, state, outcome)
            count = sum(victim[0] for victim in following[3])
            held = max(held, count)
            if count > held_max:
                return len(parents), held, f"{count} victims held", trace(parents, state, outcome)
            if following not in parents:
                parents[following] = (state, outcome)
                queue.append(following)
    return len(parents), held, None, []


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--sets", type=int, default=3)
    parser.add_argument("--same-set-refused", action="store_true",
                        help="refuse a second start in the first one's set, as before the repair")
    parser.add_argument("--second-way1-refused", action="store_true",
                        help="refuse the second a free way 1 while the first takes way 0 (partition mutant 102)")
    parser.add_argument("--held", type=int, default=2, help="victims that may be held at the end of a cycle")
    args = parser.parse_args()
    states, held, fault, path = search(args.sets, args.same_set_refused, args.second_way1_refused, args.held)
    print(f"victim_schedule: {args.sets} sets, {states} states, at most {held} victims held")
    if fault is None:
        print(f"victim_schedule: no drop, at most {args.held} victims held")
        return 0
    print(f"victim_schedule: FAIL, {fault} after {len(path)} cycles")
    for cycle, outcome in enumerate(path):
        print(f"  cycle {cycle}: {outcome}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
