# frozen_except_drop.sed : spoils a revision's sign-off configuration
# Drops the first removed gate ("_NNN_") from the except list of [frozen],
# which the frozen-list check must refuse.
0,/"_[0-9]*_", /s/"_[0-9]*_", //
