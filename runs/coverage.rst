Coverage runs
=============

These are ``signoff run --only coverage`` at both levels with ``signoff
1.6d`` on 2026-12-25, on the working tree on top of commit ``319c50d``
(that commit's RTL and the bench of the mutation record). The ten bench runs
together must reach 90% of the RTL's lines and of its branches, where both
arms of each ``if`` and ``?:`` and each case item count as branches, and a
module's instances count as one.

=========  =================  =================  ======
Level      Lines              Branches           Result
=========  =================  =================  ======
wou_slice  276 of 276, 100%   123 of 123, 100%   pass
wou_top    442 of 442, 100%   177 of 177, 100%   pass
=========  =================  =================  ======

Nothing was uncovered, and the uncovered list of both runs is empty. The
first coverage runs of this work, on the RTL of ``d25fe38`` with the
all-port cases already in the bench, also gave 100% (274 of 274 lines and
122 of 122 branches for the slice, 440 of 440 and 176 of 176 for the top).
No stimulus was added for coverage alone, and no exclusion is needed.

Note that the bench of ``d25fe38`` itself was not measured, so this record
cannot say what the new cases added to coverage. Coverage also shows only
that a line or branch was reached, not that a check looked at its result.
The mutation runs measure that.
