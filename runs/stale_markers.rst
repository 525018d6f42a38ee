.. ============================================================================
.. stale_markers.rst  Activation on marker words of an earlier handshake
.. ============================================================================

==============================================
Run Record: Stale Marker Words at Activation
==============================================

1 Failing Runs
==============

The locked bench's handshake run now holds a retrain by command right at
entry: both ends commanded with 5-cycle channels, the partner missing the
design's marker acknowledge on lane 3, LINK_CMD 1 as the design enters
active and LINK_CMD 2 once it shows train. On the RTL of release 1.5
(commit ca19dbe, ``tb/run_bench.sh +test=handshake``) it failed::

    FAIL  test=handshake  10.44 s  BENCH FAIL cycle 3972: LINK_CMD 1 and 2
          at entry: active again before every group locked again, on the
          partner's marker words of the earlier handshake (3.6)

lnk_state showed active at cycle 3959, train at 3964 and active again at
3972 with no group relocked. The partner entered active on the design's
first idle flit at 3969, left it on the design's training words at 3974,
and the design left active at 3992 with lnk_cause 2.

The directed test ``make handshake-stale`` (tests/handshake) takes the link
into active and out of it one or two cycles later by a two-cycle receive
reset, and gives LINK_CMD 2 within eight cycles of the error. On release
1.5's RTL (``HANDSHAKE_RTL`` set to a copy of it) all 12 episodes failed,
three with two dies and nine in loopback::

    handshake_stale_tb: FAIL two dies, LINK_CMD 2 at entry + 9: active again
        at cycle 109, 14 cycles after LINK_CMD 2 at cycle 95, before every
        group locked again (lnk_lock bits never set since the command: ffffffff)
    handshake_stale_tb: FAIL loopback, session 1, LINK_CMD 2 at error + 1:
        active again at cycle 129, 15 cycles after LINK_CMD 2 at cycle 114, ...
    handshake_stale_tb: FAIL loopback, session 1, LINK_CMD 2 at error + 1:
        left active again at cycle 136 with lnk_cause 2, 7 cycles after the
        entry at cycle 129
    handshake_stale_tb: 12 episodes, 12 failed

A wider sweep on the same RTL, not kept in the test, failed in loopback for
every session of 1 to 7 cycles and every command 1 to 12 cycles after the
error. The design's own ready and acknowledge words reached the link state
machine 13 to 21 cycles after entry.

2 Cause
=======

The link state machine set its ready and ready-with-acknowledge flags from
every good marker word while it trained with a request, and cleared them
only outside that state and at a command. Marker words that the partner
sent before it saw this end leave active were still in flight after the
command whenever the session lasted less than about one round trip, and
they carried the acknowledge of the handshake before. Either entry path
then fired: both markers on every lane, or the ready flags and the
partner's next flit. The specification's argument that every flit of the
partner's old session arrives before its next ready marker left out those
marker words.

3 Fix
=====

The fix went through two bench runs that failed, a third that passed, and
a model run that failed.

1. The flags counted only once each lane had received a word without the
   acknowledge since active. The handshake run then failed on its lock
   check, ``lane 0 group 0 locked before 16 good training words could
   arrive`` at cycle 3985: the design's groups had locked on the stale
   words themselves, whose count ran on across the partner's five flits,
   which are not raw words.
2. The lane stopped counting lock and markers until a word without the
   acknowledge arrived. The config run then failed, ``lnk_lock ffff0fff
   never reached ffff7fff`` at cycle 845: a lane with one group at a wrong
   rotation never had a word whose four groups were good, so none of its
   groups locked.
3. Each group now counts no word toward its lock until it has received a
   good word without the acknowledge, after reset and whenever the link
   has left active, and the lane takes markers only once all four groups
   have. The lane's ready and both-marker flags follow its latest good
   word that carries the marker in all groups or in none, so an end that
   still trains withdraws its acknowledge when the partner's words lose
   the ready marker (specification, section 3.6).

4. The message model, changed to this rule and given a property that an
   end enters active only on a word that the partner sent after it had
   received one that the end sent since it last left active, found a hang
   in the rule as committed at 4ea5041 (16 steps). A bad word unlocked a
   group of end 0 after end 1 had answered its ready marker, so end 0's
   next words lacked the marker and end 1 cleared its ready flag. End 0
   entered active on end 1's answer, and end 1 then ignored end 0's flits
   and stayed in train until end 0's flit timeout. The ready marker now
   holds from lock until the end leaves train with a request, and the model
   passes.

An end that leaves active sends training words without the ready marker
until its groups lock again, so the partner either retrains (it was
active) or withdraws its acknowledge (it still trained), and in both cases
sends a word without the acknowledge. The end's next ready marker is then
new, and only the partner's answer to it, or its flits after that answer,
bring the end into active. The change is six flip-flops and a few gates in
each lane and none in the modules.

4 Results
=========

Table 1 gives the runs before and after. The bench and the directed test
ran on the mended RTL with the held ready marker.

=======================================  ====================  ====================
Run                                      Release 1.5 RTL       Mended RTL
=======================================  ====================  ====================
Locked bench, handshake run              fails at cycle 3972   passes
Locked bench, all ten runs               not run               10 of 10 pass
make handshake-stale                     12 of 12 fail         12 of 12 pass
make handshake-stale-bad                 n/a                   kept fault fails 12 of 12
Message model, new property              fails in 12 steps     passes, 3,964,273 states
=======================================  ====================  ====================

The model figures come from ``make model`` on two threads (122 s), and
the failing copy is the model with flags set by every good marker word and
no fresh flag (models' document, section 4). With the mended RTL, in the
two-die episodes every group relocked by cycle 137 and the link re-entered
active at 169, whatever the command's delay. In loopback every group
relocked by cycle 152 to 158 and the link re-entered at 203 to 209. In the
same sweep as in section 1, run on the RTL of commit 4ea5041, all 93
episodes that could be set up passed.

The bench's figures did not change: 2,048 Gb/s each way, latencies 4, 5
and 5 cycles, window 64 flits.

5 Not Checked
=============

The training words carry no session number. The rule relies on the
partner leaving the earlier handshake only after it has seen this end's
words, so a partner that is itself commanded within about one round trip
of this end's exit can still send a word without the acknowledge from
that earlier handshake. The message model with an activate command at an
end that still trains with a request fails the new property in 23 steps
that way. No bench run or directed test commands both ends inside that
window, and the hang of section 3 has no bench or directed test either,
since the bench files are locked and the directed test corrupts no word.
