#include <stdio.h>
#include <string.h>
#include "vpi_user.h"

static FILE *sites;
static vpiHandle state;
static long count;
static int opened;

static const char *plusarg(const char *option) {
  s_vpi_vlog_info info;
  if (!vpi_get_vlog_info(&info))
    return NULL;
  for (int index = 0; index < info.argc; index++)
    if (!strncmp(info.argv[index], option, strlen(option)))
      return info.argv[index] + strlen(option);
  return NULL;
}

/* The file is opened at the first violation, because some simulators start a run twice and compare what
   each start printed. */
static FILE *open_sites(void) {
  const char *path = plusarg("+timing_check_sites=");
  const char *net = plusarg("+timing_check_state=");
  opened = 1;
  if (net)
    state = vpi_handle_by_name((PLI_BYTE8 *)net, NULL);
  return path ? fopen(path, "w") : NULL;
}

/* the value of the named net, or a dash where none was named or found */
static const char *state_value(void) {
  s_vpi_value value = {vpiBinStrVal};
  if (!state)
    return "-";
  vpi_get_value(state, &value);
  return value.value.str ? value.value.str : "-";
}

static PLI_INT32 on_violation(p_cb_data data) {
  s_vpi_time now = {vpiSimTime};
  vpiHandle module = vpi_handle(vpiModule, data->obj);
  const char *name = module ? vpi_get_str(vpiFullName, module) : NULL;

  if (!opened)
    sites = open_sites();
  if (!sites)
    return 0;
  vpi_get_time(NULL, &now);
  fprintf(sites, "%llu\t%s\t%d\t%s\n", ((unsigned long long)now.high << 32) | now.low, name ? name : "?",
          (int)vpi_get(vpiLineNo, data->obj), state_value());
  count++;
  return 0;
}

/* the closing row tells a finished list from a cut one */
static PLI_INT32 on_end(p_cb_data data) {
  (void)data;
  if (!opened)
    sites = open_sites();
  if (sites) {
    fprintf(sites, "end\t%ld\n", count);
    fclose(sites);
    sites = NULL;
  }
  return 0;
}

static void start(void) {
  s_cb_data violation = {0};
  s_cb_data end = {0};

  violation.reason = cbTchkViolation;
  violation.cb_rtn = on_violation;
  vpi_register_cb(&violation);
  end.reason = cbEndOfSimulation;
  end.cb_rtn = on_end;
  vpi_register_cb(&end);
}

void (*vlog_startup_routines[])(void) = {start, 0};
