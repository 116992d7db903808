CI run 17
=========

``.ci/run`` on a clean clone of commit 0dbc581 in a new folder, with an empty
``HOME``: ``ci: 19 passed, 0 failed`` in 18 min 45 s. Later commits change
records only.
