#!/usr/bin/env bash
# Lays out the ECO's folder as a build folder of its own.
#
# usage: link_build.sh BUILD ECO
#
# ECO/vrf_lane and ECO/vrf get links to the release's lane and top up to its
# repair stage. The top's final files, views and their reports are the ECO's
# own. A stage's
# stamp records its inputs' paths as well as their content, so each stamp is
# copied with BUILD/ read as ECO/ and keeps its date, and make then finds every
# earlier stage up to date under BUILD=ECO.
set -euo pipefail
build="$1"
eco="$2"

stamp_copy() {
  sed -E "s#(^|[ =])$build/#\\1$eco/#g" "$1" > "$2"
  touch -r "$1" "$2"
}

link_level() {
  local level="$1"
  shift
  mkdir -p "$eco/$level/reports"
  for path in "$build/$level"/*; do
    local name
    name=$(basename "$path")
    for own in "$@"; do
      # shellcheck disable=SC2053
      [[ $name == $own ]] && continue 2
    done
    [ "$name" = reports ] && continue
    rm -rf "${eco:?}/$level/$name"
    case $name in
      *.inputs.md5) stamp_copy "$path" "$eco/$level/$name" ;;
      *) ln -s "$(realpath "$path")" "$eco/$level/$name" ;;
    esac
  done
  for path in "$build/$level"/reports/[0-9]*; do
    local name
    name=$(basename "$path")
    [[ $level == vrf && ! $name =~ ^0[1-9]_ ]] && continue
    [ -e "$eco/$level/reports/$name" ] && [ ! -L "$eco/$level/reports/$name" ] && continue
    rm -f "$eco/$level/reports/$name"
    ln -s "$(realpath "$path")" "$eco/$level/reports/$name"
  done
}

test -f "$eco/vrf/final.odb" || { echo "link_build: no ECO database $eco/vrf/final.odb"; exit 1; }
link_level vrf_lane
link_level vrf 'final.*' handoff eq '*.png' views 'vrf.lef' 'vrf_*' '12_abstract_*' 'sdc_*'
echo "link_build: $eco laid out over $build"
