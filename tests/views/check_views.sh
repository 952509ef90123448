#!/bin/sh
views=${1:-views}
status=0
for corner in slow typ fast; do
  VIEWS_DIR=$views VIEW_CORNER=$corner openroad -exit -no_init -threads 2 tests/views/check_views.tcl || status=1
done
exit $status
